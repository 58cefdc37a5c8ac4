Release 1.1 run
===============

The release run of 1.1 is one ``make signoff`` from a clean clone of commit
``374350a``, with ``build/`` a link to an empty folder, an empty home folder,
four threads for every layout stage and ten cores for the sign-off command.
It rebuilt both levels from RTL to GDS and their views, handed them off, ran
the sign-off command on the tile (T7) and the cluster (K20) and then the
project's own checks.

::

   SIGNOFF PASS slv_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project's checks in the same run:

=================  ==========================================================
Check              Result
=================  ==========================================================
round trip         5 cycles, 6.250 ns, bench 5 cycles; worst loop stage M2
                   at +68.8 ps (SS) and +15.5 ps (FF)
tile clock         PASS at SS and FF
flat timing        flat: setup +57.0 ps at SS, hold +4.2 ps at FF, both
                   modes; the top on the tile's views: setup +107.0 ps,
                   hold +4.2 ps
reset              PASS, every control output known
scan shift         PASS through every chain of the tile and the cluster
cell mix           tile SLVT 4.1% of cells, utilization 55.6%; cluster SLVT
                   0.1%
=================  ==========================================================

The routed DEF of each level was identical, byte for byte, to that of the
recording runs T6 and K19, so every figure equals the recorded one, and the
sign-off command's ``record`` check passed at both levels. The ``lock`` check
had nothing to compare in the clone, which holds the locked limits but not
the folder that they are copied from. The hand-off of the same run gave the
clock insertion and the slacks that the hand-off views document quotes, and
the round-trip report was generated in it.

=================================  ========
Step                               Minutes
=================================  ========
whole run                          53
=================================  ========
