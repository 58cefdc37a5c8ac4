Cluster power grid
==================

K3 passed the top's static drop with 1.99% on VDD against its 2% share, worst
at the inductor SRAM in the west block. Reading the routed grid of K3 showed
that it did not hold the three strap pairs every 20 um that the grid script
asked for. Each 20 um of M8 and of M9 carried one VDD and two VSS straps of
1.6 um. The layout tool kept only the first strap set of a net on a layer
that also carries the other net's straps, and it drops a strap that comes
within 2 um of the other net's, both without a message. The second pair's VDD
strap and the whole third pair were missing, so I3 of the IR record
measured another pattern than it names.

Where the current went
----------------------

The SRAM draws about 5.3 mW (its own 2.3 mW and the 3 mW that the limits add
for each macro). Its current came from the VDD bumps 37 to 54 um away, over
one 1.6 um VDD strap every 20 um on M9 and M8, then down M7 at a 10.8 um pitch
to the SRAM's M4 supply pins. Those pins are 0.096 um wide, and the core's M5
straps reach them only every 5.4 um, so the current also ran up to 2.7 um
along each pin. A copy of the routed grid solved with the powers of K3's
workload (our own comparison in the layout tool, not the sign-off check)
ranked the changes:

=====================================================  =========  =========
Grid (comparison, not sign-off)                        VDD        VSS
=====================================================  =========  =========
K3 as built                                            2.20%      1.96%
straps 2.0 um wide                                     1.99%      1.70%
M5 over the SRAMs at a fifth of the core's pitch       1.82%      1.80%
both                                                   1.58%      1.52%
five VDD and five VSS straps every 40 um, 1.9 um       1.10%      1.35%
wide, one feed strap a pad
the same, with every strap under a pad fed             1.10%      1.06%
=====================================================  =========  =========

The comparison reads about 10% above the sign-off command on the same layout
(K3: 2.20% against 1.99%), so it serves only to rank.

Fix
---

The grid now lays one strap set for each net on M8 and on M9, at a pitch of
8 um a net: five VDD and five VSS straps every 40 um, 1.9 um wide and 4 um
apart, with one of each net 2 um either side of every bump's centre. The gap
of 2.1 um is the least that the layout tool keeps. Over the SRAMs the M5
straps run at 1.08 um. The bump array stays as the power plan states it
(40 um checkerboard, 16 um pads), and the sign-off configuration now feeds
each pad at the two straps of its net that lie under it, three points on
each. ``flow/cluster/floorplan.py --sources`` writes the feed points, and
``make sources-check`` holds the configuration to them.

Result
------

=====================================  ==========  ==========  ============
Static drop, sign-off, workload at TT   VDD         VSS         Limit
=====================================  ==========  ==========  ============
top, K3                                1.99%       1.90%       2%
top, K4                                0.90%       1.04%       2%
tile alone, T4                         0.46%       0.46%       1%
top at the worst tile, K4              0.70%       0.65%
top and tile together, worst tile      1.17%       1.11%       3% a rail
=====================================  ==========  ==========  ============

The top's worst points stay at the inductor (VDD) and magnetizing (VSS)
SRAMs. The top's drop at a tile is read at the tile's centre, where the
sign-off solver attaches its current (``u_tile_0`` on VDD, ``u_tile_9`` on
VSS), and the tile's own worst drop is added to it. The solver reports the
top's drop at that one point a tile, not along the tile's M5 supply pins. DRC passed on the new grid (260 of the
1,300 windows, K4).
