Cluster area and hold at their causes
=====================================

Release 1.0 (K5) placed the top in a 649.1 x 199.7 um outline whose west
block, gap and spine were estimates of the plan, made before any synthesis,
and repaired every hold path of the top to 25 ps. This record follows the
change to a 28 um west block, a 5.4 um gap and a 16.2 um spine, and to hold
repair at each cause, from the trials F1 to K18 to the recording run K19.

What K5 held
------------

``make cluster-cells`` on the K5 layout, with the power of the release run's
workload:

=============  ==========  ==========  ============
Region         Area um2    Cells um2   Utilization
=============  ==========  ==========  ============
west block     11,540      579         5.0%
gap            1,955       48          2.4%
spine          13,428      3,617       26.9%
=============  ==========  ==========  ============

===========  =====  =====  =====  ========  ========  ================
Hold class   Count  BUFx2  BUFx4  Area um2  Power mW  Share of the top
===========  =====  =====  =====  ========  ========  ================
shift hop    2,995  2,827  168    223.2     0.115     0.98%
trace input  784    223    561    73.5      0.290     2.48%
functional   237    129    108    20.4      0.000     0.00%
SRAM pins    106    74     32     8.7       0.004     0.03%
port input   29     10     19     2.7       0.008     0.07%
other        13     10     3      1.0       0.002     0.02%
total        4,164  3,273  891    329.6     0.420     3.58%
===========  =====  =====  =====  ========  ========  ================

The share is of the top's own 11.7 mW (every instance but the tiles and
SRAMs). A shift hop ends on a scan input of a top flop or on a lockup latch,
a trace input on the south trace stage's data input, and "other" collects the
tile pins and the hop between the trace stages.

Causes
------

The shift hops needed buffers because chain 4 was stitched by location
before the tree existed: 3,493 of its 6,113 hops went from one clock leaf to
another. The 25 ps margin, set for the clock trunk's estimate error on the
port paths, also applied to hops under one leaf, which share every buffer of
the tree.

``make cluster-port-hold`` splits what each trace input's hold check asks
for. On K5, at FF, the check needed 61.5 ps on average from the reference
register's launch: the clock skew to the trace flop was -0.2 ps, the derates
on the two clock paths 46.1 ps (25.7 ps of them on the trunk that both
share, which the input check does not credit back), the uncertainty 8 ps and
the hold time 7.5 ps. The port's own wire and buffer gave 41.3 ps, so each
bit carried 49 ps of hold buffers on average, to a slack of 29 ps.

``make cluster-hold-estimate`` compares each endpoint's hold slack by the
estimates before routing with extraction after it (trial F2, endpoints
within 50 ps at extraction):

===========  =====  =======================  =======================
Endpoints    Count  Placement: mean / max    Global route: mean / max
===========  =====  =======================  =======================
shift hops   6,069  0.2 / 9.7 ps             0.2 / 21.8 ps
trace        514    1.9 / 13.0 ps            1.2 / 10.1 ps
outputs      207    4.7 / 13.5 ps            3.7 / 14.1 ps
event input  32     5.1 / 8.8 ps             -0.1 / 2.8 ps
SRAM pins    214    -2.0 / 4.3 ps            -0.8 / 5.4 ps
other        4,076  0.4 / 13.7 ps            0.1 / 8.4 ps
===========  =====  =======================  =======================

A positive error is an estimate that reads the path better than extraction.
The mean errors stay within 5 ps, and the tail reaches 22 ps on a few
endpoints, which only a repair on the routed layout can see.

Fixes
-----

* The trace stages and the event input register hang on copies of their leaf
  buffers fed one tree level up, about 25 ps earlier at FF. They are listed
  as clocked apart in the sign-off configuration, since at SS the same stage
  puts them up to 70 ps before the mean, beyond the 62.5 ps bound for port
  registers.
* Chains 4 and 5 are stitched again after the tree, leaf by leaf: 281 hops
  between leaves on F2 where 2,379 were.
* Hold is repaired to 5 ps before routing, the estimates' mean error, and by
  a scripted ECO on the routed layout with extracted parasitics to 3 ps,
  10 ps on both trace buses for crosstalk. Every hold repair of the top takes
  the layout tool's setting that keeps nothing in hand at ends that meet the
  margin; by default the tool pads such ends, which on K10 put 272 cells on a
  layout where 2 ends missed the ECO's margin.
* The west block, gap and spine take the sizes that the specification
  derives from K5's cells and wires.

Trials
------

All trials use the flow's extraction at SS for setup and FF for hold, after
the ECO. Hold buffers count those of the repair after the tree, at global
routing and in the ECO.

=====  ======  ========  ===============================  ============  ========  ======  ==========
Run    West    Spine     Hold repair                      Hold buffers  Setup     Hold    Die um2
=====  ======  ========  ===============================  ============  ========  ======  ==========
F1     34 um   15.93 um  padded, both trace stages early  1,402         +124.6    +7.3    116,775
F2     34 um   13.23 um  padded, both trace stages early  889           +91.5     +7.2    115,132
F3     28 um   13.23 um  padded, both trace stages early  1,455         +20.2     +7.1    113,990
K7     34 um   16.2 um   padded, both trace stages early  1,362         +135.8    +7.8    116,872
K10    28 um   16.2 um   padded, both trace stages early  1,132         +98.9     +7.3    115,720
K13    28 um   16.2 um   ends below margin only           472           +123.1    +3.1    115,720
K15    28 um   16.2 um   as K13, south stage early only   622           +107.7    +3.1    115,720
K18    28 um   16.2 um   as K15, 6 ps at the SRAM inputs  622           +107.7    +3.1    115,720
=====  ======  ========  ===============================  ============  ========  ======  ==========

The table gives the last version of each trial. F1 placed at a density of
0.5, the others at 0.6, and K9 (K7 at 0.5) differed from K7 by no more than
trials with another tree do. The first versions of F1 and F2 still kept every
shift-register run together in the chain, so each south trace flop stayed
next to its north partner; with only the south stage clocked early, 574
buffers of F1 sat on those hops. The runs are now kept for the synchronizers
alone.

F2 was the trial that the design review worked through (findings F-1 to F-6
in the Design review document). Its spine rows reached 54%, and the spine
went back to 16.2 um. F3 and K10 tried the narrower west block. The worst
setup path of both runs from ``pr_ready`` at the east edge through hold
buffers into the probe FIFO's output register and does not bear on the west
block, and K7 showed 11% use of the 12.2 um column beside the SRAMs. K7's
sign-off failed only the record, which still held the 1.0 figures, and the
check of the tile's own verdict, which had not run on the rebuilt tile.

K13, built with both trace stages early and no padding, signed off (K14:
setup +161.2 ps, hold +1.8 ps), but flat timing failed by 0.01 ps on
``tr_out_data[202]``. The flat session counts the port budgets from the mean
arrival of every register, the tiles' among them, which on that layout chose
a register in ``u_tile_6`` 21 ps later than the top's reference, and the
north stage launched one tree level early. With the padding gone the outputs
had no room left, so the north stage went back on the tree and the hop from
the south stage took 207 buffers (K15). The same trials found that the ECO
read its constraints before extracting, so that its port budgets counted from
another reference register than sign-off's; it now reads them after
extraction.

K16, a recording attempt on K15's layout, signed off with hold +0.8 ps on the
microcode SRAM's write data, which the flow's extraction had read at
+3.9 ps. Sign-off read the SRAM pins 3.1 ps lower, where the other paths
differed by at most 1.4 ps, so the ECO keeps 6 ps at the SRAMs' inputs (K18)
and the figures of K16 were not recorded.

Recording run K19
-----------------

K19 is the layout of K18, built from the committed flow, and ``signoff run
--record`` wrote its figures into ``runs/signoff.csv`` (SIGNOFF PASS, 29
checks). The release run reproduced it byte for byte (run record Release
1.1).

=============================  =====================  =====================
Figure                         K5 (release 1.0)       K19 (release 1.1)
=============================  =====================  =====================
die area                       129,629 um2            115,720 um2
outline                        649.056 x 199.72 um    602.456 x 192.08 um
west block                     70 um, 5.0% used       28 um, 17.1% used
gap west of column 0           10 um, 2.4% used       5.4 um, 1.5% used
spine                          23.76 um, 26.9% used   16.2 um, 37.3% used
top cells, placed              29,434 (4,243 um2)     25,643 (3,960 um2)
hold buffers                   4,164 (329.6 um2)      622 (48.8 um2)
  on shift hops                2,995                  35
  on the trace inputs          784                    131
  between the trace stages     7                      207
  at the SRAM pins             106                    112
  elsewhere                    272                    137
hold buffers' power            0.420 mW, 3.6%         0.097 mW, 0.9%
top cells' power               11.7 mW                11.2 mW
cluster power (TT, workload)   87.5 mW                87.0 mW
static drop at the top         0.90% VDD, 1.04% VSS   0.92% VDD, 0.99% VSS
drop at the worst tile, both   1.17% VDD, 1.11% VSS   1.20% VDD, 1.17% VSS
setup at SS (sign-off)         +109.3 ps              +154.3 ps
hold at FF (sign-off)          +12.7 ps               +3.0 ps
flat hold at FF                +10.8 ps               +4.2 ps
port skew, worst corner        19.5 ps                18.4 ps
=============================  =====================  =====================

Region utilization is the cells' area over the region's, SRAMs left out. The
power share is of the top's own cells, on the workload at TT. The drop at the
worst tile adds the tile's own 0.46% to the top's drop at its supply pins.
The trace inputs now need 35.1 ps on average against 61.5 on K5 (``make
cluster-port-hold``): their early clock puts them 22.9 ps ahead of the
reference register, and the port's wire and buffer give 43.8 ps, so 6.9 ps
of hold buffers remain on average.

Hold at sign-off is lower than on K5, because no repair keeps slack in hand
any more. The ECO's margins, 3 ps in general, 6 ps at the SRAM inputs and
10 ps on both trace buses for crosstalk, set what is left, and the trace
inputs and outputs keep at least 10.5 ps and 50.2 ps at the flow's
extraction.

Not checked: crosstalk, as before; the trials' own sign-off apart from K7,
K11, K14 and K16; and whether the 207 buffers between the trace stages would
go with the south stage one stage less early, which no trial tried.
