Release 1.4 run
===============

The release run of 1.4 is one ``make signoff`` from a clean clone of commit
``2b335d8``, with ``build/`` a link to an empty folder, an empty home
folder, the locked files beside the clone, four threads for every layout
stage, seven cores for each tile's sign-off and three for each top's. It
rebuilt releases 1.1 to 1.3 and the second revision at both grades from RTL
to GDS and views, checked the routed DEFs of T6, K19, E2, GT2 and GK1 against
``runs/routed_defs.sha256``, handed off the views of 1.2, the grade and both
second-revision sets, signed off the two tiles side by side (T12, GT4) and
then the five tops side by side (K24, GK3, E6, X2, GX2), and ran the project's
own checks on every top and on both tiles.

::

   SIGNOFF PASS slv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_900_eco2: 31 passed; not applicable: antenna, rebuilt, faults

``make signoff`` ended with exit status 0 after 110 minutes on 15 cores
(started 09:37, ended 11:27). The 54 stages took 10 minutes, the hand-off
and the release checks of the DEFs about a minute, the two tiles' sign-off
runs about 9 minutes side by side, and the five tops' runs 78 to 89 minutes
side by side (longest ``slv_cluster_900_eco2``, 5,336 s, of which mutants
4,568 s), with the project's checks of every top running beside them.

Build stages
------------

The log shows each of the 54 stages once: the tile, the 1.1 top, the ECO of
1.2, the grade's tile and top, and the second revision's two ECOs, each after
its start. ``make release-defs`` found the routed DEFs of T6, K19, E2, GT2
and GK1 equal to their committed checksums::

   build/tile/6_final.def: OK
   build/cluster/6_final.def: OK
   build/eco/6_final.def: OK
   build/tile_900/6_final.def: OK
   build/cluster_900/6_final.def: OK

The second revision's routed DEFs were identical, byte for byte, to those of
X1 and GX1, and their checksums now stand in ``runs/routed_defs.sha256``
too. Both round-trip reports name the commit with a clean tree.

Project checks
--------------

=================  ==========================================================
Check              Result
=================  ==========================================================
round trip         800 MHz tile 5 cycles, 6.250 ns; grade's tile 5 cycles,
                   5.555 ns; bench 5 cycles
tile clocks        PASS at SS and FF on both tiles
flat timing        1.1, ECO and second revision at 800 MHz: setup +57.0 ps
                   at SS, hold +4.2 ps at FF; grade +45.0 / +3.8 ps; second
                   revision at 900 MHz +45.0 / +4.0 ps; both modes, port
                   budgets from the top's own registers
reset              PASS on the RTL of 1.1, of 1.2 and of the second revision
scan shift         PASS through every chain of both tiles and the five tops
cell mix           SLVT: tiles 4.1% and 4.6%, 800 MHz tops 0.1%, 900 MHz
                   tops 5.5%, under the 25% limit
worst-tile drop    PASS on all five tops, both levels added at each tile:
                   800 MHz tops 1.20% VDD (u_tile_11), 1.18% VSS
                   (u_tile_6); 900 MHz tops 1.39% VDD, 1.40% VSS; limit 3%
=================  ==========================================================

Before this run
---------------

Two earlier release runs of this release were stopped in their build
stages. The first (commit ``ca797f4``) would have stopped the tile's and the
second revision's sign-off with SIGNOFF ERROR, because ``signoff/pending``
named the findings under configuration names, which must name one of their
checks; the findings took keys of their own. The second (``d50bd19``) would
have failed the second revision's ``record`` check, since
``runs/signoff.csv`` held no row for the new configurations; X1 and GX1 were
recorded first (their power with the tiles' own runs, as sign-off counts it)
and committed before this run.

A third run of ``2b335d8`` on the machine before this one had given SIGNOFF
PASS for all seven configurations and passed the project's checks, and was
running the drop checks at the worst tile when that machine was shut down.
Its end and make's exit status were never seen, so its figures are not used;
this run was made from the start on the machine that replaced it, whose
stages took 10 minutes against 28 there.

Figures
-------

Each figure is the sign-off command's, from the run's ``report.json``; top
drop is the top's own static drop at its feed points, per rail.

=====================  =====  ========  =======  =========  ============  ========
Configuration          Run    Setup ps  Hold ps  Port skew  Top drop      Power TT
                                        (FF)     ps         VDD / VSS     mW
=====================  =====  ========  =======  =========  ============  ========
slv_tile               T12    +65.2     +10.7    11.9       0.46 / 0.46   4.99
slv_tile_900           GT4    +55.0     +11.8    7.8        0.55 / 0.59   5.66
slv_cluster            K24    +154.3    +3.0     18.4       0.92 / 0.99   86.99
slv_cluster_900        GK3    +78.7     +3.1     25.5       1.03 / 1.12   98.60
slv_cluster_eco        E6     +154.4    +3.0     18.3       0.92 / 0.99   87.02
slv_cluster_eco2       X2     +154.3    +3.0     18.3       0.92 / 0.99   87.02
slv_cluster_900_eco2   GX2    +78.6     +3.1     25.5       1.03 / 1.12   98.60
=====================  =====  ========  =======  =========  ============  ========

The tiles' rows are the tile's own drop (limit 1%). Coverage of the tops'
benches is 98.8% of lines and 98.0% of branches (98.6% and 97.7% for the 1.1
top's frozen bench); the mutants caught 28 of 30 and 18 of 20 in control
logic at each top, and 30 of 30 and 20 of 20 at each tile. Every figure of
X2 and GX2 equals that of X1 and GX1, whose layouts they are byte for byte.
Each run's ``record`` check held its figures to the rows of
``runs/signoff.csv`` (T6, GT2, K19, GK1, E2, X1 and GX1) and passed.
