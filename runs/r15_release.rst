Release 1.2 run
===============

The release run of 1.2 is one ``make signoff`` from a clean clone of commit
``7ed698e``, with ``build/`` a link to an empty folder, an empty home folder,
the locked files beside the clone, four threads for every layout stage and
ten cores for the sign-off command. It rebuilt the tile and the top of
release 1.1 from RTL to GDS and views, applied the ECO, handed off the tile
and the ECO revision's top, ran the sign-off command on the tile (T9), the
1.1 top (K22) and the ECO revision's top (E4), and then the project's own
checks on both tops.

::

   SIGNOFF PASS slv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

The run took 91 minutes, of which CI ran beside it for about twenty. A first
release run from commit ``805282f`` (T8, K21, E3) had passed in the same way,
in 71 minutes. A second mutant draw, run as a review probe on that
commit, then left eight survivors that show at the cluster pins, so the ECO
bench gained a check for each (verification plan, ECO revision), and the
release was run again from the commit that holds them. Both runs built the
same layouts.

The project's checks in the release run, on both tops:

=================  ==========================================================
Check              Result
=================  ==========================================================
round trip         5 cycles, 6.250 ns, bench 5 cycles; worst loop stage M2
                   at +68.8 ps (SS) and +15.5 ps (FF)
tile clock         PASS at SS and FF
flat timing        1.1: setup +57.0 ps at SS, hold +4.2 ps at FF, both modes;
                   ECO revision: the same; the top on the tile's views
                   +107.0 and +106.5 ps setup
reset              PASS on the RTL of 1.1 and on the patched RTL
scan shift         PASS through every chain of the tile and both tops;
                   chain 4 holds 6,113 flops in 1.1 and 6,130 in 1.2
cell mix           tile SLVT 4.1% of cells, utilization 55.6%; both tops
                   SLVT 0.1%
frozen list        the 191 gates that the ECO removed are those listed in
                   the ECO's sign-off configuration
=================  ==========================================================

The routed DEFs of the tile, the 1.1 top and the ECO revision were identical,
byte for byte, to those of the recording runs T6, K19 and E2, so every figure
equals the recorded one, and the sign-off command's ``record`` check passed
for all three. The ``lock`` check compared the project with the locked files
beside the clone and passed for all three.

Run time
--------

======================================================  ===========
Step (four threads; sign-off on ten cores)              Time
======================================================  ===========
tile to GDS and views (``make tile-views``)            71 s
top of 1.1 to GDS (``make cluster-final``)              86 s
ECO to GDS (``make eco-final``)                         55 s
the rest of ``make signoff``                            88 min
======================================================  ===========

The ECO itself, from the routed 1.1 database to the ECO revision's GDS, takes
55 s against 86 s for a rebuild of the top from synthesis: the
layout tool runs the whole top in well under two minutes, so the ECO saves
less time here than it would on a slower flow. What it keeps is the 1.1
layout itself, with no start cell moved.
