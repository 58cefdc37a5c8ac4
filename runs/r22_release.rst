Release 1.5 runs
================

The release run of 1.5 is one ``make signoff`` from a clean clone, with
``build/`` a link to an empty folder, an empty home folder, the locked files
beside the clone, four threads for every layout stage and seven cores for
each sign-off run. It rebuilds every layout of releases 1.1 to 1.5 from RTL
to GDS and views, checks the routed DEFs of releases 1.1 to 1.4 against
``runs/routed_defs.sha256``, hands off every set of views, signs off the two
new tiles side by side and then the two new tops, and runs the project's own
checks on the new tiles and tops. Two attempts stopped before sign-off, and
the run that signs off release 1.5 is still to come.

First attempt
-------------

The run of commit ``fedfc6a`` stopped after 10 minutes in the 800 MHz
tile's cone stage. CI ran on the same machine at the time, its mutants on
every core, and the checker left 8,542 points of the tile's comparison
undecided; on the same two netlists on a quiet machine it decided them all
in 27 s. The comparison now runs such a round again, up to three times
(commit ``e2c8fbd``), and the cone script still refuses a report with any
undecided point.

That CI run, on a clean clone of ``fedfc6a`` with an empty home folder, was
stopped to free the machine for the release run: 31 of its 32 steps had
passed, and the last, the third revision's cluster function groups, had
passed lock, design, bench (16 runs) and coverage (98.8% of lines, 98.0% of
branches) and was in its mutants.

Second attempt
--------------

The run of commit ``e2c8fbd`` built every stage in 13 minutes and stopped at
the DEF checks::

   build/tile/6_final.def: OK
   build/cluster/6_final.def: FAILED
   build/eco/6_final.def: FAILED
   build/tile_900/6_final.def: OK
   build/cluster_900/6_final.def: FAILED
   build/eco2/6_final.def: FAILED
   build/eco2_900/6_final.def: FAILED

Both tiles matched; every top did not. The top's hold ECO, which the tops of
releases 1.1 to 1.4 run too, had been changed for the third revision to
unlock and reroute every cell whose master its repair changes. That is
right after the setup repair of the new cells, which resizes them, but it
also moved cells that the hold repair resizes in the earlier releases. The
checks of the ECO scripts against the DEF checksums had been made before
that change and not repeated. The script now treats resized cells apart
only where the setup repair runs (commit ``3f66648``), and the third
revision's tops were built again on the restored starts X1 and GX1.
