Releases
========

Release 1.1
-----------

Release 1.1 of Mapusar-SLV is commit ``374350a``. The commits that follow
it add this note, the README's figures, the pictures and the run records, and
change no file that the build reads. A ``make signoff`` from a clean checkout
of that commit, with an empty ``build/`` and the thread counts of the
Makefile, rebuilt both levels from RTL to GDS and their views in the release
run (T7 and K20 in ``runs/``):

::

   SIGNOFF PASS slv_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``lock`` check had nothing to compare in the clean checkout, which holds
the locked limits but not the folder that they are copied from; in the
working tree it passes. The project's own checks passed in the same run:
round trip, clock skew and insertion, flat timing, reset, scan shift through
every chain and cell mix. The routed layouts were identical to those of the
recording runs T6 and K19 byte for byte, so the figures equal those recorded
in ``runs/signoff.csv``.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

The tile, the RTL and the testbenches are unchanged, and the tile's layout is
the same byte for byte. The cluster top changed in two ways.

* Its outline follows its contents. The west block is 28 um wide in place of
  70, the gap west of the first tile column 5.4 um in place of 10, and the
  spine 16.2 um high in place of 24, as the specification derives them from
  the cells and wires that release 1.0 placed there. The bump array and the
  M8 and M9 straps follow the new outline, and the sign-off configuration
  holds the die area to 120,000 um2. The changed plan was reviewed again
  before its first layout (Design review, findings F-1 to F-6).
* Hold is repaired at its causes. The south trace stage and the event input
  register are clocked one tree level early, the top's scan chains are
  stitched again after the clock tree leaf by leaf, hold is repaired to the
  estimates' error before routing and by a scripted ECO on the routed and
  extracted layout after it, and no repair pads paths that meet their margin.

===========================  ==================  ==================
Figure                       1.0 (K5)            1.1 (K20)
===========================  ==================  ==================
cluster die area             129,629 um2         115,720 um2
outline                      649.1 x 199.7 um    602.5 x 192.1 um
top cells, placed            29,434              25,643
hold buffers                 4,164 (330 um2)     622 (48.8 um2)
hold buffers' power          0.420 mW (3.6%)     0.097 mW (0.9%)
top cells' power             11.7 mW             11.2 mW
cluster power (TT)           87.5 mW             87.0 mW
cluster setup at SS          +109.3 ps           +154.3 ps
cluster hold at FF           +12.7 ps            +3.0 ps
flat hold at FF              +10.8 ps            +4.2 ps
top static drop VDD / VSS    0.90% / 1.04%       0.92% / 0.99%
worst tile, both levels      1.17% / 1.11%       1.20% / 1.17%
===========================  ==================  ==================

Release 1.0 is still rebuilt from its own commit, ``435782f``, with its own
``runs/signoff.csv``.

Open points
~~~~~~~~~~~

* Crosstalk is not analysed. The trace bus runs about 90 um in parallel and
  unbuffered through the 10 um channels; the hold ECO keeps 10 ps on it, and
  chip integration should time it with crosstalk and check its noise.
* The top's hold at sign-off is +3.0 ps, held by a 3 ps margin in the ECO
  (6 ps at the SRAM inputs, 10 ps on the trace buses).
* The south trace stage and the event input register stand beyond the port
  skew bound at SS and are listed as clocked apart in the sign-off
  configuration.
* The SRAM has a typical view only, so timing through it, power and IR drop
  are estimates.
* DRC judges a sample of the top's windows, LVS traces metal to the pins, and
  the kit has one set of RC rules for every corner.
* The cluster bench's ``event_stall`` run fails in the simulator at its default
  seed on its own timing check, and passes in Verilator.

Rebuilding
~~~~~~~~~~

Check out the commit, make ``build/`` a link to an empty folder or leave it
absent, and run ``make signoff``. It needs the tools listed in
``tools/README.rst`` and the installed sign-off command, and took
53 minutes on 15 cores. ``make ci`` runs the landing checks in about
ten minutes.

Release 1.0
-----------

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
~~~~~~~~~~~~

``make handoff`` writes both levels into ``build/handoff/`` with a manifest of
SHA-256 sums: GDS, LEF, Liberty at SS, TT and FF, the routed netlist, SPEF and
the SDC of the ``func`` and ``shift`` modes. The cluster's LEF and Liberty are
what the chip places twice. The hand-off views document lists each file and
what it leaves out, and the integration notes say what the chip must provide.
The tile's round-trip timing report stands in ``doc/tile_round_trip.rst``.

Open points
~~~~~~~~~~~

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
~~~~~~~~~~

Check out the commit, make ``build/`` a link to an empty folder or leave it
absent, and run ``make signoff``. It needs the tools listed in
``tools/README.rst`` and the installed sign-off command, and took
44 minutes on 15 cores. ``make ci`` runs the landing checks in about ten
minutes.
