Runs
====

One row per run that decided something. Slack is at SS with scan flops,
derates and uncertainty, hold at FF; both are from the flow's placed timing
with ideal clocks unless the stage says routed. Cell counts leave out taps and
fill. Area is standard-cell area with taps, in um2.

=====  =======  ====================  ========  ========  ========  ========  =====  ========  ==========================
Run    Level    Stage reached         WNS ps    TNS ps    Hold ps   Overflow  DRC    Area      Record
=====  =======  ====================  ========  ========  ========  ========  =====  ========  ==========================
R1     tile     synthesis, 3 lanes    -40.1     -1,903    n/a       n/a       n/a    3,309     `Lane count <r01_lanes.rst>`_
R1     tile     synthesis, 2 lanes    -26.6     -942      n/a       n/a       n/a    2,532     `Lane count <r01_lanes.rst>`_
R2     tile     global placement      +84.6     0         +13.9     n/a       n/a    3,790     `Tile placement <r02_tile_placement.rst>`_
R3     tile     early sign-off        n/a       n/a       n/a       n/a       n/a    n/a       `Tile placement <r02_tile_placement.rst>`_
R4     tile     global placement      +115.2    0         +11.3     n/a       n/a    3,816     `Tile placement <r02_tile_placement.rst>`_
R5     tile     routed (trial)        +37.1     0         +10.7     0         0      n/a       `Tile placement <r02_tile_placement.rst>`_
R6     cluster  synthesis             -82.3     -1,715    n/a       n/a       n/a    51,123    `Cluster placement <r03_cluster_placement.rst>`_
R7     cluster  detailed placement    +47.5     0         -3.3      n/a       n/a    94,667    `Cluster placement <r03_cluster_placement.rst>`_
T1     tile     sign-off, routed      +36.6     0         +10.6     0         0      3,842     `Tile sign-off <r04_tile_signoff.rst>`_
T2     tile     sign-off, routed      +36.1     0         +9.7      0         0      3,842     `Tile sign-off <r04_tile_signoff.rst>`_
C2     cluster  clock tree            +111      0         +10.1     n/a       n/a    n/a       `Cluster routing <r05_cluster_route.rst>`_
G3     cluster  global route          +63.5     0         +10.0     0         n/a    n/a       `Cluster routing <r05_cluster_route.rst>`_
K1     cluster  sign-off, routed      +104.2    0         -8.3      0         0      4,296     `Cluster sign-off <r06_cluster_signoff.rst>`_
K2     cluster  sign-off, routed      +99.8     0         +4.2      0         0      4,527     `Cluster IR drop <r07_cluster_ir.rst>`_
I3     cluster  power and IR trial    n/a       n/a       n/a       0         n/a    n/a       `Cluster IR drop <r07_cluster_ir.rst>`_
T3     tile     sign-off, routed      +36.1     0         +9.7      0         0      3,842     `Tile sign-off <r04_tile_signoff.rst>`_
K3     cluster  sign-off, routed      +134.2    0         +1.6      0         0      4,515     `Cluster sign-off <r06_cluster_signoff.rst>`_
T4     tile     sign-off, routed      +65.2     0         +10.7     0         0      3,858     `Top hold <r09_top_hold.rst>`_
K4     cluster  sign-off, routed      +109.3    0         +12.7     0         0      4,243     `Cluster power grid <r10_cluster_grid.rst>`_
T5     tile     release, sign-off     +65.2     0         +10.7     0         0      3,858     `Release run <r11_release.rst>`_
K5     cluster  release, sign-off     +109.3    0         +12.7     0         0      4,243     `Release run <r11_release.rst>`_
F1     cluster  routed, trial         +124.6    0         +7.3      0         1      n/a       `Area and hold <r12_area_hold.rst>`_
F2     cluster  routed, trial         +91.5     0         +7.2      0         1      n/a       `Area and hold <r12_area_hold.rst>`_
F3     cluster  routed, trial         +20.2     0         +7.1      0         1      n/a       `Area and hold <r12_area_hold.rst>`_
K7     cluster  sign-off, routed      +142.2    0         +6.4      0         0      4,010     `Area and hold <r12_area_hold.rst>`_
K10    cluster  routed, trial         +98.9     0         +7.3      0         0      n/a       `Area and hold <r12_area_hold.rst>`_
K11    cluster  sign-off, routed      +100.2    0         +7.8      0         0      4,021     `Area and hold <r12_area_hold.rst>`_
K14    cluster  sign-off, routed      +161.2    0         +1.8      0         0      3,961     `Area and hold <r12_area_hold.rst>`_
K15    cluster  routed, trial         +107.7    0         +3.1      0         0      n/a       `Area and hold <r12_area_hold.rst>`_
T6     tile     sign-off, routed      +65.2     0         +10.7     0         0      3,858     `Area and hold <r12_area_hold.rst>`_
K16    cluster  sign-off, routed      +154.3    0         +0.8      0         0      3,960     `Area and hold <r12_area_hold.rst>`_
K18    cluster  routed, trial         +107.7    0         +3.1      0         0      n/a       `Area and hold <r12_area_hold.rst>`_
K19    cluster  sign-off, routed      +154.3    0         +3.0      0         0      3,960     `Area and hold <r12_area_hold.rst>`_
T7     tile     release, sign-off     +65.2     0         +10.7     0         0      3,858     `Release 1.1 run <r13_release.rst>`_
K20    cluster  release, sign-off     +154.3    0         +3.0      0         0      3,960     `Release 1.1 run <r13_release.rst>`_
E1     ECO      sign-off, routed      +154.6    0         +3.0      0         0      3,986     `Functional ECO <r14_eco.rst>`_
E2     ECO      sign-off, routed      +154.4    0         +3.0      0         0      3,986     `Functional ECO <r14_eco.rst>`_
T8     tile     release, sign-off     +65.2     0         +10.7     0         0      3,858     `Release 1.2 run <r15_release.rst>`_
K21    cluster  release, sign-off     +154.3    0         +3.0      0         0      3,960     `Release 1.2 run <r15_release.rst>`_
E3     ECO      release, sign-off     +154.4    0         +3.0      0         0      3,986     `Release 1.2 run <r15_release.rst>`_
T9     tile     release, sign-off     +65.2     0         +10.7     0         0      3,858     `Release 1.2 run <r15_release.rst>`_
K22    cluster  release, sign-off     +154.3    0         +3.0      0         0      3,960     `Release 1.2 run <r15_release.rst>`_
E4     ECO      release, sign-off     +154.4    0         +3.0      0         0      3,986     `Release 1.2 run <r15_release.rst>`_
B1     tile     1.2 at 1,111 ps       -82.0     -14,873   +10.7     n/a       n/a    3,858     `900 MHz grade <r16_grade.rst>`_
B1     cluster  1.2 at 1,111 ps       -32.5     -420      +3.0      n/a       n/a    3,986     `900 MHz grade <r16_grade.rst>`_
T10    tile     sign-off, routed      +65.2     0         +10.7     0         0      3,858     `900 MHz grade <r16_grade.rst>`_
GT1    tile900  sign-off, routed      +55.0     0         +11.8     0         0      3,895     `900 MHz grade <r16_grade.rst>`_
GT2    tile900  sign-off, routed      +55.0     0         +11.8     0         0      3,895     `900 MHz grade <r16_grade.rst>`_
GK1    top900   sign-off, routed      +78.7     0         +3.1      0         0      3,970     `900 MHz grade <r16_grade.rst>`_
T11    tile     release, sign-off     +65.2     0         +10.7     0         0      3,858     `Release 1.3 run <r17_release.rst>`_
GT3    tile900  release, sign-off     +55.0     0         +11.8     0         0      3,895     `Release 1.3 run <r17_release.rst>`_
K23    cluster  release, sign-off     +154.3    0         +3.0      0         0      3,960     `Release 1.3 run <r17_release.rst>`_
E5     ECO      release, sign-off     +154.4    0         +3.0      0         0      3,986     `Release 1.3 run <r17_release.rst>`_
GK2    top900   release, sign-off     +78.7     0         +3.1      0         0      3,970     `Release 1.3 run <r17_release.rst>`_
S1     cluster  1.2 RTL, short progs  n/a       n/a       n/a       n/a       n/a    n/a       `Short programs <r18_short_program.rst>`_
X1     ECO2     recorded, routed      +154.3    0         +3.0      0         n/a    3,993     `Second revision <r19_eco2.rst>`_
GX1    ECO2900  recorded, routed      +78.6     0         +3.1      0         n/a    3,980     `Second revision <r19_eco2.rst>`_
T12    tile     release, sign-off     +65.2     0         +10.7     0         0      3,858     `Release 1.4 run <r20_release.rst>`_
GT4    tile900  release, sign-off     +55.0     0         +11.8     0         0      3,895     `Release 1.4 run <r20_release.rst>`_
K24    cluster  release, sign-off     +154.3    0         +3.0      0         0      3,960     `Release 1.4 run <r20_release.rst>`_
GK3    top900   release, sign-off     +78.7     0         +3.1      0         0      3,970     `Release 1.4 run <r20_release.rst>`_
E6     ECO      release, sign-off     +154.4    0         +3.0      0         0      3,986     `Release 1.4 run <r20_release.rst>`_
X2     ECO2     release, sign-off     +154.3    0         +3.0      0         0      3,993     `Release 1.4 run <r20_release.rst>`_
GX2    ECO2900  release, sign-off     +78.6     0         +3.1      0         0      3,980     `Release 1.4 run <r20_release.rst>`_
TE1    tile     recorded, sign-off    +59.3     0         +10.7     0         0      3,863     `Third revision <r21_eco3.rst>`_
GTE1   tile900  recorded, sign-off    +47.8     0         +11.4     0         0      3,901     `Third revision <r21_eco3.rst>`_
TE2    tile     sign-off, routed      +59.3     0         +10.7     0         0      3,863     `Third revision <r21_eco3.rst>`_
GTE2   tile900  sign-off, routed      +47.8     0         +11.4     0         0      3,901     `Third revision <r21_eco3.rst>`_
Y1     ECO3     recorded, routed      +118.3    0         +3.0      0         n/a    4,001     `Third revision <r21_eco3.rst>`_
GY1    ECO3900  recorded, routed      +77.3     0         +3.2      0         n/a    3,990     `Third revision <r21_eco3.rst>`_
Y3     ECO3     sign-off, stopped     +118.3    0         +3.0      0         0      4,001     `Release 1.5 runs <r22_release.rst>`_
GY3    ECO3900  sign-off, groups      n/a       n/a       n/a       n/a       n/a    n/a       `Release 1.5 runs <r22_release.rst>`_
Y4     ECO3     sign-off, groups      n/a       n/a       n/a       n/a       n/a    n/a       `Release 1.5 runs <r22_release.rst>`_
GY4    ECO3900  sign-off, groups      n/a       n/a       n/a       n/a       n/a    n/a       `Release 1.5 runs <r22_release.rst>`_
TE3    tile     sign-off, routed      +59.3     0         +10.7     0         0      3,863     `Release 1.5 runs <r22_release.rst>`_
GTE3   tile900  sign-off, routed      +47.8     0         +11.4     0         0      3,901     `Release 1.5 runs <r22_release.rst>`_
Y5     ECO3     recorded, routed      +118.3    0         +3.0      0         n/a    3,996     `Release 1.5 runs <r22_release.rst>`_
GY5    ECO3900  recorded, routed      +77.3     0         +3.2      0         n/a    3,987     `Release 1.5 runs <r22_release.rst>`_
TE4    tile     sign-off, release     +59.3     0         +10.7     0         0      3,863     `Release 1.5 runs <r22_release.rst>`_
GTE4   tile900  sign-off, release     +47.8     0         +11.4     0         0      3,901     `Release 1.5 runs <r22_release.rst>`_
Y6     ECO3     sign-off, release     +118.3    0         +3.0      0         0      3,996     `Release 1.5 runs <r22_release.rst>`_
GY6    ECO3900  sign-off, release     +77.3     0         +3.2      0         0      3,987     `Release 1.5 runs <r22_release.rst>`_
Y7     ECO3     recorded, groups      n/a       n/a       n/a       n/a       n/a    n/a       `Release 1.5 runs <r22_release.rst>`_
GY7    ECO3900  sign-off, groups      +77.9     0         +3.6      0         n/a    3,988     `Release 1.5 runs <r22_release.rst>`_
TE5    tile     sign-off, routed      +59.3     0         +10.7     0         0      3,863     `Release 1.5 runs <r22_release.rst>`_
GTE5   tile900  sign-off, routed      +47.8     0         +11.4     0         0      3,901     `Release 1.5 runs <r22_release.rst>`_
Y8     ECO3     sign-off, routed      +119.3    0         +3.6      0         0      3,996     `Release 1.5 runs <r22_release.rst>`_
GY8    ECO3900  sign-off, routed      +78.7     0         +3.2      0         0      3,987     `Release 1.5 runs <r22_release.rst>`_
GY9    ECO3900  recorded, groups      n/a       n/a       n/a       n/a       n/a    n/a       `Release 1.5 runs <r22_release.rst>`_
TE6    tile     sign-off, release     +59.3     0         +10.7     0         0      3,863     `Release 1.5 runs <r22_release.rst>`_
GTE6   tile900  sign-off, release     +47.8     0         +11.4     0         0      3,901     `Release 1.5 runs <r22_release.rst>`_
Y9     ECO3     sign-off, release     +119.3    0         +3.6      0         0      3,996     `Release 1.5 runs <r22_release.rst>`_
GY10   ECO3900  sign-off, release     +78.7     0         +3.2      0         0      3,987     `Release 1.5 runs <r22_release.rst>`_
=====  =======  ====================  ========  ========  ========  ========  =====  ========  ==========================

R5, T1 to T4, K1 to K4, K7, K11, K14, K16, K19 and T6 give the sign-off command's own
setup and hold on the routed layout, not the flow's; the trials F1 to K18 give
the flow's own extraction after the hold ECO. The DRC column of a trial counts
the router's markers (F1 to F3 kept one at the clock pin, finding F-3).
E1 to E4 are the ECO revision's top (``slv_cluster_eco``) on the layout of K19
with the STOP_AT cones moved in. E2 recorded its figures in ``signoff.csv``.
The first release run of 1.2 (T8, K21, E3, from a clean checkout of commit
``805282f``) and the release run (T9, K22, E4, commit ``7ed698e``, whose ECO
bench holds the checks for a second mutant draw) both reproduced T6, K19 and
E2 byte for byte. E1 ran on the first ECO layout, whose one chain hop across
leaves was then fixed, with the bench of 1.1 in the patched copy, so its
function groups failed.
B1 times the routed layouts of release 1.2 unchanged at the grade's 1,111 ps
with the flow's extraction (``make budget-900``); its hold is that of
1.2's sign-off, which the period does not change. T10 signed off the tile of
1.1 as rebuilt on a new machine, and its ``record`` check held every figure
to T6. GT1 and GT2 are the grade's tile (``slv_tile_900``): GT1 failed only
``record``, which had no row for the new configuration, and GT2 recorded
the figures on the same layout. GK1 is the grade's top (``slv_cluster_900``)
and recorded its figures. Its ``power``, ``ir`` and ``levels`` checks
failed, because the configuration named the tile run's folder where the
report file was meant; with that fixed, the three checks passed on the same
layout and renewed their figures in the record.
The release run of 1.3 (T11, GT3, K23, E5, GK2, commit ``8760735``)
reproduced T6, GT2, K19, E2 and GK1 byte for byte.
S1 simulates the release 1.2 RTL at PROG_LEN 0 to 15 and 31 (``make
short-program``). X1 and GX1 are the second revision's tops on E2 and GK1
(``slv_cluster_eco2``, ``slv_cluster_900_eco2``); they were signed off in
the groups that need no bench, and recorded their figures with the groups
that give them (the power with the tiles' own runs).
The release run of 1.4 (T12, GT4, K24, GK3, E6, X2, GX2, commit ``2b335d8``)
reproduced T6, GT2, K19, GK1, E2, X1 and GX1 byte for byte.
TE1 and GTE1 are the third revision's tiles (``slv_tile_eco3``,
``slv_tile_900_eco3``), ECOs on T6 and GT2, each a whole sign-off run that
recorded its figures; TE2 and GTE2 signed off the same DEFs again after the
tiles were rebuilt, with every check passing, ``record`` included. Y1 and GY1 are the third revision's tops on X1 and
GX1 (``slv_cluster_eco3``, ``slv_cluster_900_eco3``), which recorded their
figures with the groups that give them. Y3 (a whole run, stopped in its
mutants) and GY3 (the logic and timing groups) then failed ``equiv``,
``rtl`` and ``frozen`` on those tops. Y4 and GY4 passed those three groups
on the tops built with the proved cones (commit ``f871eef``); TE3 and GTE3
signed off the rebuilt tiles again, and Y5 and GY5 recorded the new tops'
figures. The release run of 1.5's fourth attempt (TE4, GTE4, Y6, GY6,
commit ``c137eff``) signed off both tiles; Y6 failed only ``record`` (a
figure that no recording run had written, recorded by Y7) and GY6 failed
the clock slew at TT by 0.136 ps and ``record``. GY7 tried a limit of two
new flops a clock leaf on the 900 MHz top and failed the clock slew by far
more; its figures were not kept. TE5, GTE5, Y8 and GY8 signed off the layouts built
with committed cone sets and the new choice of clock leaf (commit
``7eb861b``): all passed but GY8's ``record``, for a figure that GY9 then
recorded. The release run of 1.5's fifth attempt (TE6, GTE6, Y9, GY10,
commit ``38857c9``) gave SIGNOFF PASS for all four.
T6 and K19 recorded the figures of release 1.1 in ``signoff.csv``, and the
release run (T7, K20, from a clean checkout of commit ``374350a``) reproduced
them byte for byte. T4 and K4 recorded the figures in ``signoff.csv`` that
the release run (T5, K5, from a clean checkout of commit ``435782f``) was held
to, and reproduced byte for byte. G3's overflow counts edges over their real track
count; 24 edges ran one track into the routing reserve. R6's area includes the three SRAMs and
R7's the macros' area too (twelve tiles and three SRAMs), so both rest on the
typical-only SRAM view and are estimates.
