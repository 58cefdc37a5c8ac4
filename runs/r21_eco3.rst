Third revision
==============

Release 1.5 mends five faults of release 1.4 (``eco/05_rtl.patch``,
``eco/06_bench.patch``) as a functional ECO at both levels and both grades:
on the routed tiles T6 (800 MHz) and GT2 (900 MHz), and on the second
revision's routed tops X1 and GX1, which then read the new tile. The layouts
were built with ``make eco3-final`` and ``make grade-eco3-final``; the tile's
ECO runs inside them (``make tile-eco3-final``, ``make
grade-tile-eco3-final``).

Faults and tests
----------------

Each fault got a test in the revision's own bench that fails on release 1.4
and passes on the patch (seeds 1 to 3, and 4 to 13 for the new runs):

=============  =============================  =================================================
Fault          Test                           Release 1.4
=============  =============================  =================================================
event held     ``tile:held_events``           the change request's case gives v 0x0360000 and
                                              0x0140000 with a drop (0x01E0000, 0xFD40000 and
                                              none expected); four held edges with an edge at
                                              the grid point drop it; random legal traffic
                                              drops events at every seed
counter wrap   ``tile:wrap_voltage``,         the sub-step numbered 0 after the wrap reads 0
               ``cluster:wrap``               where window 65,535's +1.0 is expected
short reset    ``cluster:short_reset_probe``  24 of 32 pulse positions leak one word of
                                              the ended run, e.g. 0xB0000000100B1800
reset as data  ``cluster:reset_split``        all six cases hang every later transfer
                                              (the run holds single flops across an edge and is
                                              built only with ``SLV_WHITE_BOX``)
HOST_STEP      ``cluster:host_step``          rows 0 and 31 at 32 microwords: 22 of 24 reads
                                              and 11 of 12 writes one sub-step high
=============  =============================  =================================================

The review of the mends before the patch was final (design review, Third ECO
revision) found two faults, M-1 and M-2, both mended in the patch. M-2 is a
second cause of fault 1 that release 1.4 has too: random legal traffic at 11
to 64 cycles a window dropped 5 to 15 events in 400 windows, every one in a
window's first cycle, and none after the mend.

Layout
------

The first tile ECO placed the new cones at the mean of their pins and routed
them as synthesis had sized them: -159.1 ps at SS (800 MHz), on the path from
``averager.window`` through the buffer's hold test, the head's choice and the
two high-time sums to ``averager.bridge_voltage``. A repair of the new cells
alone, start cells left untouched, with the tile flow's setup margin of 40 ps
(``flow/tile/eco_repair.tcl``), took the 800 MHz tile to +56.4 ps at sign-off,
but the 900 MHz tile only to +16.1 ps, and the project's flat check of the
900 MHz top read that path at -12.1 ps, while the top's own sign-off failed
the tile's minimum period by 12.1 ps. A registered copy of the next
window's number would have taken two gates off the path, but with a new
register beside the removed ring pointers the comparison of the two
syntheses paired registers by behaviour across the tile and named 169
changed registers and 4,534 cone cells. The patch instead adds the head
event's share to the difference of the two high times last, so the head's
remaining time meets one adder on the path instead of two, with no register
added. The same repair then left the 900 MHz tile at +47.8 ps at sign-off
and the flat check at +31.7 ps on that top (+22.8 ps on the final one, whose
worst flat path lies in the top).

The top's first ECO met -372 ps on ``pr_valid``, whose new cone read the
FIFO's pipelined reset from the middle of the spine, 400 um from the port,
and no repair of the new cells could recover it. The patch gates the port
with a two-stage copy of the east reset synchronizer beside the port
instead, and the top's hold ECO now repairs the new cells for slew and setup
first (``ECO_SETUP_REPAIR``). The top's ECO also moves the cones of the
changed outputs (``apb_pslverr``, ``pr_valid``) in front of their repeater
chains; at 900 MHz ``pr_valid``'s chain inverts, so its cone goes in through
a new inverter (``eco3_invert_pr_valid``).

=====================  ===============  ===============  ===============  ===============
Figure                 Tile 800 MHz     Tile 900 MHz     Top 800 MHz      Top 900 MHz
=====================  ===============  ===============  ===============  ===============
changed registers      81 (4 removed)   81 (4 removed)   258, 9 new       264, 9 new
cone cells             384              398              987              1,016
setup before repair    -172.9 ps        -100.9 ps        +59.1 ps         -47.9 ps
setup, flow            +37.6 ps         +33.2 ps         +59.1 ps         +31.7 ps
hold at FF, flow       +10.8 ps         +12.0 ps         +0.3 ps          +3.4 ps
=====================  ===============  ===============  ===============  ===============

The figures are the flow's own extraction after the ECO stage, on the tops
built from commit ``3f66648``. Built again with the cones proved before
layout (commit ``f871eef``, run record Release 1.5 runs), the tops have 268
and 272 changed registers with 1,028 and 1,051 cone cells; the cone stage
added 1,037 and 1,061 cells and the hold ECO 7 and 18. The top's
changed registers include those that the comparison paired by behaviour
with another register's name, whose cones are moved in unchanged. The
earlier layouts, rebuilt with the extended ECO scripts, kept their routed
DEFs byte for byte (T6, K19, E2, GT2, GK1, X1, GX1), checked again after
commit ``3f66648``.

Recording runs
--------------

TE1 and GTE1 are full sign-off runs of the new tiles, which recorded their
figures (``--record``); both gave SIGNOFF PASS with 28 checks passed. TE2
and GTE2 signed off the same DEFs again once the tiles had been rebuilt,
with SIGNOFF PASS and 29 checks passed, ``record`` held to TE1 and GTE1. Y1
and GY1 recorded the tops' figures with the groups that give them (bench,
size, placement, routing, power, slack, exceptions), on the tops built again on the
restored starts after commit ``3f66648`` (run record Release 1.5 runs). The
800 MHz top's hold reads +3.0 ps at sign-off where the flow's extraction
reads +0.3 ps.

=====================  ===============  ===============  ===============  ===============
Sign-off               TE1              GTE1             Y1               GY1
=====================  ===============  ===============  ===============  ===============
setup at SS            +59.3 ps         +47.8 ps         +118.3 ps        +77.3 ps
hold at FF             +10.7 ps         +11.4 ps         +3.0 ps          +3.2 ps
power at TT            4.99 mW          5.66 mW          87.05 mW         98.64 mW
=====================  ===============  ===============  ===============  ===============

The project's checks on the new tiles and tops passed before the release
run: round trip 5 cycles on both tiles, tile clocks, scan shift through
every chain, flat timing (800 MHz +37.3 ps setup, +4.2 ps hold; 900 MHz +22.8 ps setup, +4.0 ps
hold), reset, cell mix.
