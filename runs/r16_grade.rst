900 MHz grade of release 1.3
============================

Release 1.3 closes the function of release 1.2 at 900 MHz (1,111 ps) at both
levels, in the outlines of release 1.1. We first timed the routed layouts of
release 1.2 at the new period (B1), wrote the plan from that table into the
specification (900 MHz grade), had it reviewed (design review, findings G-1
to G-7), and then built the grade's tile and top from synthesis with the
grade's constraints and settings (``make grade-tile-views``, ``make
grade-cluster-views``). The first layout of each level met every target, so
no second attempt was made. T10, the sign-off of the 1.1 tile as rebuilt on
this machine, passed with every figure equal to T6's.

Budget on release 1.2 (B1)
--------------------------

``make budget-900`` timed the tile and the ECO top of release 1.2 unchanged
at 1,111 ps in both modes at SS, TT and FF, alone and flat, and sorted every
endpoint by the class of its worst path. Nothing failed at TT, at FF, in the
shift mode or anywhere at 1,250 ps; every core-clock class lost exactly
139 ps. At SS the tile failed in seven classes (447 endpoints, -14,873 ps in
all) and the top in the probe port (31 endpoints in the top's own view), and
flat the probe input failed too::

   tile func SS setup P                               -81.97     214    -8070.98     270
   tile func SS setup M2                              -70.20      84    -3325.96     189
   tile func SS setup tile zero-crossing detector     -69.56      35    -1343.68     126
   top  func SS setup probe port                      -32.52      31     -419.92     137

The worst paths were ripple-carry and decode chains of x1 cells, most of them
RVT, with wires under 2 ps, so the plan closes them by Vt and sizing and keeps
the outlines.

Grade layouts (GT1, GT2, GK1)
-----------------------------

The tile was synthesized again at 1,111 ps (22,069 cells from 21,555) and laid
out in the outline of 1.1, which then starts at 52.7% utilization. Synthesis
at the shorter period built the P stage's add with three full adders and a
majority cell where 1.2 has a chain of eleven full adders, and the flow's
repair after the clock tree, with its 40 ps setup margin and all three
flavours, put the cells of the remaining chains into LVT and SLVT. The
tile's LVT share rose from 9.7% to 12.0% of its logic cells and SLVT from
4.1% to 4.6%. GT1 passed every check but ``record``,
which had no row for the new configuration yet; GT2, on the same layout, is
the recording run and gave SIGNOFF PASS.

The top was synthesized from the patched sources at 1,111 ps on the grade's
tile views and laid out in the floorplan of release 1.1, with a setup margin
of 30 ps for repair (specification, 900 MHz grade). Repair swapped and sized
the cells of the probe paths on both sides of the FIFO's output registers,
which stand 350 to 484 um from the west edge, and the top ends with 5.5% SLVT
(0.1% in 1.2), above the plan's 2% and under the 25% limit: with the 30 ps
margin, repair took every path under it, not only the probe class. GK1 is
its recording run. It passed every check but three: ``power``, ``ir`` and
``levels`` stopped at once, since the configuration named the grade tile's
run folder where it meant the report file in it. With the file named, the
three checks passed on the same layout and renewed their figures::

   PASS  power        4 of 4 items passed, 623 s
           note: each slv_tile counts with the 5.66 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=98.597

================================  ===================  ====================
Figure                            1.2 (E2, T6)         grade (GK1, GT2)
================================  ===================  ====================
clock                             800 MHz              900 MHz
tile setup at SS / hold at FF     +65.2 / +10.7 ps     +55.0 / +11.8 ps
top setup at SS / hold at FF      +154.4 / +3.0 ps     +78.7 / +3.1 ps
port skew at the top              18.3 ps              25.5 ps (bound 55.6)
tile cells, synthesized / placed  21,555 / 23,909      22,069 / 24,227
top cells, synthesized / placed   19,177 / 25,917      19,149 / 25,840
tile SLVT / LVT share             4.1% / 9.7%          4.6% / 12.0%
top SLVT share                    0.1%                 5.5%
tile power (own workload, TT)     4.99 mW              5.66 mW
top power (workload, TT)          87.0 mW              98.6 mW
static drop, tile alone           0.46%                0.59%
static drop, top VDD / VSS        0.92% / 0.99%        1.03% / 1.12%
both levels, worst tile           1.20% / 1.18%        1.39% / 1.40%
mutants caught, tile / top        30 of 30 / 28 of 30  30 of 30 / 28 of 30
================================  ===================  ====================

Leakage is 0.018 mW of the tile's 5.66 mW and 0.41 mW of the top's own
cells, under 1% of the power at TT in both. The top's hold ECO kept its
margins of 3, 6 and 10 ps. On GK1 the flow's extraction read the top's worst
hold at 3.8 ps and sign-off at 3.1 ps, so the 3 ps margin still covers the
gap between them at 900 MHz. The drop of both levels is the top's drop at
each tile's feed point added to the tile's own worst drop
(``make grade-ir-combined``).

Failing classes before and after, worst setup slack at SS in ps (tile classes
by the tile alone; the top's by the top on the tile's views, and flat)::

   Class                     1.2 at 1,111 ps (B1)    grade (GT1, GK1)
   tile P                    -82.0                   +52.4
   tile M2                   -70.2                   +45.0
   tile zero-crossing        -69.6                   +68.8
   tile A                    -52.9                   +107.3
   tile entry monitors       -42.7                   +116.4
   tile averager             -38.7                   +62.0
   tile load port            -4.6                    +148.8
   top probe output          -32.5 (flat -15.5)      +45.0
   top probe input           +21.1 (flat -7.0)       flat +61.2
   top event input           +54.5 (flat +26.4)      +142.2 (flat +120.2)

These figures come from the budget script with the flow's extraction; the
sign-off figures of the recording runs stand in the table of runs.

Build stages
------------

The top's stage hashes had read the tile's Liberty and GDS when make read its
files, which in a clean build was before the tile existed. They now take the
tile's own stage hash. A clean build of the tile, the 1.1 top and the ECO
(``make tile-views cluster-views eco-views`` from an empty ``build/``) ran each
of its 24 stages once and gave the routed DEFs of T6, K19 and E2; a changed
tile file then rebuilt the tile from global placement, the 1.1 top from
synthesis and the ECO in the same make call.
