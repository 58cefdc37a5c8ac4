Release run
===========

The release run is one ``make signoff`` from a clean clone of commit
``435782f``, with ``build/`` a link to an empty folder, an empty home
folder, four threads for every layout stage and ten cores for the sign-off
command. It rebuilt both levels from RTL to GDS and their views, handed them
off, ran the sign-off command on the tile (T5) and the cluster (K5) and then
the project's own checks.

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
flat timing        flat: setup +57.0 ps at SS, hold +10.8 ps at FF, both
                   modes; the top on the tile's views: setup +111.7 ps,
                   hold +15.2 ps
reset              PASS, every control output known
scan shift         PASS through every chain of the tile and the cluster
cell mix           tile SLVT 4.1% of cells, utilization 55.6%; cluster SLVT
                   0.1%
=================  ==========================================================

The routed DEF of each level was identical, byte for byte, to that of the
recording runs T4 and K4, so every figure equals the recorded one, and the
sign-off command's ``record`` check passed at both levels. The ``lock`` check
had nothing to compare in the clone, which holds the locked limits but not
the folder that they are copied from.

=================================  ========  ========================
Step                               Minutes   Finished at
=================================  ========  ========================
tile from RTL to views             1.5       23:32
cluster from RTL to views          1.8       23:34
hand-off                           0.6       23:35
sign-off, tile (T5)                6.6       23:41
sign-off, cluster (K5)             32.0      00:13
project checks                     1.5       00:15
whole run                          44.1
=================================  ========  ========================

Figures before and after
------------------------

===========================  ==================  ==================
Figure                       Before (T3, K3)     Release (T5, K5)
===========================  ==================  ==================
tile setup at SS             +36.1 ps            +65.2 ps
tile hold at FF              +9.7 ps             +10.7 ps
cluster setup at SS          +134.2 ps           +109.3 ps
cluster hold at FF           +1.6 ps             +12.7 ps
top static drop VDD          1.99%               0.90%
top static drop VSS          1.90%               1.04%
tile static drop             within 1%           0.46% each rail
flat timing, top on views    -0.07 ps hold       +15.2 ps hold
flat timing, flat            +9.8 ps hold        +10.8 ps hold
cluster power                87.7 mW             87.5 mW
tile cell area               3,842 um2           3,858 um2
top cells, synthesized       19,098              19,089
===========================  ==================  ==================
