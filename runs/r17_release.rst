Release 1.3 run
===============

The release run of 1.3 is one ``make signoff`` from a clean clone of commit
``8760735``, with ``build/`` a link to an empty folder, an empty home
folder, the locked files beside the clone, four threads for every layout
stage, seven cores for each tile's sign-off and five for each top's. It
rebuilt releases 1.1 and 1.2 and both levels of the 900 MHz grade from RTL to
GDS and views, checked the routed DEFs of 1.1 and 1.2 against
``runs/routed_defs.sha256``, handed off the views of 1.2 and of the grade,
signed off the two tiles side by side (T11, GT3) and then the three tops
side by side (K23, GK2, E5), and ran the project's own checks on every top
and on both tiles.

::

   SIGNOFF PASS slv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

The run took 129 minutes: 19 for the five layouts, their views and the
hand-off, 14 for the tiles' sign-off and 96 for the three tops', with the
project's checks beside them. Each top's run took 7 to 9 GB.

Build stages
------------

The log shows each of the 42 stages once: the tile, the 1.1 top, the ECO,
the grade's tile and the grade's top, in that order, the grade's top
synthesized only after the grade's tile had written its views. ``make
release-defs`` then found the routed DEFs of the tile, the 1.1 top and the
ECO equal to the checksums of T6, K19 and E2::

   build/tile/6_final.def: OK
   build/cluster/6_final.def: OK
   build/eco/6_final.def: OK

The grade's routed DEFs were identical, byte for byte, to those of the
recording runs GT2 and GK1.

Project checks
--------------

=================  ==========================================================
Check              Result
=================  ==========================================================
round trip         800 MHz tile 5 cycles, 6.250 ns; grade's tile 5 cycles,
                   5.555 ns; bench 5 cycles
tile clocks        PASS at SS and FF on both tiles
flat timing        1.1 and ECO: setup +57.0 ps at SS, hold +4.2 ps at FF;
                   grade: +45.0 ps and +3.8 ps; both modes
reset              PASS on the RTL of 1.1 and on the patched RTL
scan shift         PASS through every chain of both tiles and the three
                   tops; chain 4 holds 6,113 flops in 1.1 and 6,130 in
                   the ECO and the grade
cell mix           SLVT: tiles 4.1% and 4.6%, tops 0.1% (1.1 and ECO) and
                   5.5% (grade), under the 25% limit
drop at the worst  1.1 and ECO 1.20% VDD, 1.18% VSS; grade 1.39% VDD,
tile, both levels  1.40% VSS; limit 3%
frozen list        the 191 gates that the ECO removed are those listed in
                   the ECO's sign-off configuration
=================  ==========================================================

Every figure of the five runs equals the recorded one: the ``record`` check
passed in each (T6, K19 and E2 for 1.1 and 1.2, GT2 and GK1 for the grade),
and ``lock`` compared the project with the locked files beside the clone. The
grade's round-trip report was written after the 1.1 report had been written
into the same tree, so it names the commit "with uncommitted changes"; that
change is the 1.1 report's first line.
