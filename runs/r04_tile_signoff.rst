Tile sign-off
=============

T1 was the first whole sign-off run on the routed tile. It failed three
checks:

* ``electrical``: 88 scan-enable pins of register-file flops saw a slew of
  0.333 ns against the library's 0.32 ns, in both modes at SS. The scan-enable
  leaves were grouped by a grid of patches, and a dense patch of the register
  file gave one BUFx4 far more than the intended 24 loads. The tree now splits
  every patch into clusters of at most 24 pins.
* ``mutants``: the pending row for the tile's mutant score no longer covered a
  failure, because the better tests of the survivors had caught all of them,
  so the row was removed.
* ``record``: ``runs/signoff.csv`` held no row yet.

T2, on the rebuilt tile, passed every check and wrote the record:

::

   SIGNOFF PASS slv_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

==================  ===========  ===========
Figure              T1           T2
==================  ===========  ===========
setup slack         +36.6 ps     +36.1 ps
hold slack          +10.6 ps     +9.7 ps
slew misses         88           0
power (workload)    4.94 mW      4.97 mW
cell area           3,841.6 um2  3,841.5 um2
==================  ===========  ===========

The IR drop check fed the grid at the tile's own M5 pins, and DRC judged 36 of
the 81 windows; the markers of the 8 rules that stock blocks also break are
not judged. T3 repeated the whole run on commit ``c036b05`` with the same
figures and verdict; its excerpt stands in ``signoff/reports/slv_tile.txt``.
