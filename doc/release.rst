Release 1.0
===========

Release 1.0 of Mapusar-SLV is commit ``435782f``. The commits that follow it
add this note, the README's figures, the round-trip report, the pictures and
the run records, and change no file that the build reads. A ``make signoff``
from a clean checkout of that commit, with an empty ``build/`` and the thread
counts of the Makefile, rebuilt both levels from RTL to GDS and their views
in the release run (T5 and K5 in ``runs/``):

::

   SIGNOFF PASS slv_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``lock`` check had nothing to compare in the clean checkout, which holds
the locked limits but not the folder that they are copied from; in the
working tree it passes.

The project's own checks passed in the same run: round trip, clock skew and
insertion, flat timing, reset, scan shift through every chain and cell mix.
The figures equal those that the runs T4 and K4 recorded in
``runs/signoff.csv``, and the routed layouts were identical to theirs byte
for byte.

Hand-off set
------------

``make handoff`` writes both levels into ``build/handoff/`` with a manifest of
SHA-256 sums: GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF and
the SDC of the ``func`` and ``shift`` modes. The cluster's LEF and Liberty are
what the chip places twice. The hand-off views document lists each file and
what it leaves out, and the integration notes say what the chip must provide.
The tile's round-trip timing report stands in ``doc/tile_round_trip.rst``.

Open points
-----------

* Crosstalk is not analysed. The trace bus runs about 90 um in parallel and
  unbuffered through the 10 um channels, and chip integration should time it
  with crosstalk and check its noise.
* The SRAM has a typical view only, so timing through it, power and IR drop
  are estimates.
* DRC judges a sample of the top's windows, LVS traces metal to the pins, and
  the kit has one set of RC rules for every corner.
* The top keeps a 25 ps hold margin for the gap between the global-route
  estimate and the extracted clock trunk.
* The cluster bench's ``event_stall`` run fails in the simulator at its default
  seed on its own timing check, and passes in Verilator.

Rebuilding
----------

Check out the commit, make ``build/`` a link to an empty folder or leave it
absent, and run ``make signoff``. It needs the tools listed in
``tools/README.rst`` and the installed sign-off command, and took
44 minutes on 15 cores. ``make ci`` runs the landing checks in about ten
minutes.
