Releases
========

Release 1.5
-----------

Release 1.5 of Mapusar-SLV is commit ``38857c9``, the third ECO revision of
the cluster at both grades. It mends five faults of release 1.4 against the
interface, and the ID reads 0x534C5604 at both grades. The change is a
functional ECO at both levels: on the routed tile of each grade (T6 at
800 MHz, GT2 at 900 MHz), whose pins and outline stay, and on the second
revision's routed top of each grade (X1, GX1), which reads the new tile.
The commits that follow it add this note, the README's figures, the report
excerpts, the run records, the round-trip reports of the release run, the
pictures and the four new routed DEFs' checksums in
``runs/routed_defs.sha256`` (a development build on another tree had given
the same four DEFs byte for byte); they change no file that a stage reads.

A ``make signoff`` from a clean checkout of that commit, with an empty
``build/``, an empty home folder, the thread counts of the Makefile and the
locked files beside the checkout, rebuilt every layout of releases 1.1 to
1.5 from RTL to GDS and views in 95 minutes, matched all seven earlier
routed DEFs against ``runs/routed_defs.sha256``, handed off every set of
views, passed every project check on the new tiles and tops and signed off
the four configurations of the revision (TE6, GTE6, Y9 and GY10 in
``runs/``)::

   SIGNOFF PASS slv_tile_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_tile_900_eco3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_cluster_eco3: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_900_eco3: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks in the same run: round trip 5 cycles on both tiles,
tile clocks, scan shift through every chain, reset, cell mix (tiles 4.2%
and 4.7% SLVT, tops 0.2% and 5.5%), the removed-gate lists of all four
layouts, flat timing at 800 MHz +37.3 ps setup and +4.2 ps hold and at
900 MHz +33.2 ps and +4.0 ps, and the combined drop at the worst tile
(1.20% VDD and 1.18% VSS at 800 MHz, 1.39% and 1.40% at 900 MHz). Four
earlier attempts at the release run did not sign off; the run record
Release 1.5 runs gives each.

Faults mended
~~~~~~~~~~~~~

=====================================================  ==============================  ==========================
Fault (interface section)                              Releases with it                Test
=====================================================  ==============================  ==========================
An event for the current window waits behind an event  1.1 to 1.4                      ``tile:held_events``
held for the next window, and is dropped at the
window's close (Window grid)
An edge for the next window handed over at the grid    1.1 to 1.4                      ``tile:held_events``
point finds four held edges and is dropped (Window
grid; design review M-2)
A core reset shorter than a cycle lets one probe word  1.1 to 1.4                      ``cluster:short_reset_probe``
of the ended run out (Resets)
The sub-step numbered 0 after each wrap of the         1.1 to 1.4 (a run longer than   ``tile:wrap_voltage``,
sub-step counter takes the bridge voltage as 0         65,536 sub-steps)               ``cluster:wrap``
(Window grid, Sub-step counter)
Each domain's reset copy is used as data in the other  1.1 to 1.4                      ``cluster:reset_split``
domain's handshake, so a reset edge near a sampling
edge can hang every later core-register access
(Clock-domain handshake)
HOST_STEP reads one sub-step high when the next host   1.1 to 1.4; 1.4 states the      ``cluster:host_step``
slot follows within 10 cycles (APB registers)          spacing as a program rule
=====================================================  ==============================  ==========================

The RTL patch is ``eco/05_rtl.patch`` and the bench patch
``eco/06_bench.patch``, applied over those of release 1.4 to copies under
``build/tile_eco3/src`` and ``build/eco3/src`` (and the grade's folders).
Every new test fails on release 1.4 and passes on release 1.5. The
specification (Third ECO revision) describes each mend, and the run record
Third revision the layouts.

What changed from 1.4
~~~~~~~~~~~~~~~~~~~~~

* The RTL and bench patches above; the frozen RTL and the locked benches
  stay as they are, and releases 1.1 to 1.4 build from their own patches.
* A functional ECO on the routed tile of each grade, new to this revision,
  whose abstract equals the frozen tile's byte for byte, and one on each
  grade's routed top of release 1.4. The changed registers of each layout
  are a committed input of the build (``eco/cone_sets``), proved at every
  build, and each new flop is clocked from the clock leaf that gains the
  least wire (specification, Third ECO revision).
* Four sign-off configurations with ``[frozen]`` tables and goals of their
  own (``slv_tile_eco3``, ``slv_tile_900_eco3``, ``slv_cluster_eco3``,
  ``slv_cluster_900_eco3``), and ``make handoff`` adds the sets
  ``build/handoff/eco3`` and ``build/handoff/eco3_900``; a chip built from
  release 1.5 takes one of these two sets.

============================  ==================  ==================
Figure                        800 MHz (TE6, Y9)   900 MHz (GTE6, GY10)
============================  ==================  ==================
start                         T6, X1              GT2, GX1
tile setup at SS / hold FF    +59.3 / +10.7 ps    +47.8 / +11.4 ps
cluster setup / hold          +119.3 / +3.6 ps    +78.7 / +3.2 ps
flat setup / hold             +37.3 / +4.2 ps     +33.2 / +4.0 ps
tile cells added / removed    384 / 308           398 / 311
top cells added / removed     1,044 / 1,000       1,069 / 970
tile / cluster power (TT)     4.99 / 87.04 mW     5.66 / 98.63 mW
worst tile, both levels       1.20% / 1.18%       1.39% / 1.40%
die areas                     7,367 / 115,720     7,367 / 115,720
============================  ==================  ==================

Release 1.4
-----------

Release 1.4 of Mapusar-SLV is commit ``2b335d8``, the second ECO revision of
the cluster at both grades. A program must have at least 11 microwords: a
write of ``PROG_LEN`` below 10 completes with ``apb_pslverr`` and leaves the
register as it was, as a write while running does, and the ID reads
0x534C5603 at both grades (Mapusar-SLV interface, Program length). The
change is a functional ECO on the routed top of release 1.2 (800 MHz, run
E2) and on the grade's routed top of release 1.3 (900 MHz, run GK1); both
tiles stay exactly as released. The commits that follow add this note, the
README's figures, the report excerpts, the run record, the round-trip
reports of the release run, the second revision's DEF checksums in
``runs/routed_defs.sha256`` and CI's install of pytest; they change no file
that a stage reads.

A ``make signoff`` from a clean checkout of that commit, with an empty
``build/``, an empty home folder, the thread counts of the Makefile and the
locked files beside the checkout, rebuilt releases 1.1 to 1.3 and the second
revision at both grades from RTL to GDS and views, and signed off all seven
configurations (T12, GT4, K24, GK3, E6, X2 and GX2 in ``runs/``):

::

   SIGNOFF PASS slv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_900_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks passed on every top and on both tiles in the same
run: round trip (5 cycles on both tiles), clock skew and insertion, flat
timing with the port budgets counted from the top's own registers, reset,
scan shift through every chain, cell mix with the 25% SLVT limit and the
drop of both levels at each tile. The routed DEFs of T6, K19, E2, GT2 and GK1
matched their committed checksums, and those of the second revision were
those of the recording runs X1 and GX1, byte for byte. The run took 110
minutes and built each of its 54 stages once (run record Release 1.4 run).

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

* The rule: a minimum program length of 11 microwords, derived in the
  specification (Program length) from the tile's timing after a window close
  and a W boundary. Release 1.2 simulated at every short length (run S1)
  broke the probe port's promises at one to four microwords, with both
  suspected causes confirmed, and HOST_STEP set the minimum. The interface states what the
  16-bit sub-step counter, ``SUBSTEP``, ``HOST_STEP``, the probe words'
  sub-step field and ``STOP_AT`` do past 65,535.
* The RTL, bench, model and cases: ``eco/03_rtl.patch`` and
  ``eco/04_bench.patch``, applied over the patches of 1.2 to a copy under
  ``build/eco2/src``. The bench adds the refusal and acceptance cases, a run
  at the minimum length with both probe slots of every tile checked word by
  word against the model, and a run through the counter's wrap (``make
  eco2-sim``, outside the sign-off list).
* The ECO on both routed tops, with the scripts of 1.2 taking their start,
  patches and prefix as settings: 146 cells added and 57 removed at 800 MHz,
  149 and 24 at 900 MHz, no start cell moved, the die of its start
  (``signoff/slv_cluster_eco2.toml``, ``signoff/slv_cluster_900_eco2.toml``).
* The project's flat check counts the port budgets from the mean arrival at
  the top's own port registers, as the specification does, and was run on
  every top before and after.
* ``make handoff`` adds ``build/handoff/eco2`` and
  ``build/handoff/grade_900_eco2``; a chip built from release 1.4 takes one
  of these two sets.

============================  ==================  ==================
Figure                        800 MHz (X2)        900 MHz (GX2)
============================  ==================  ==================
start                         E2                  GK1
tile setup at SS / hold FF    +65.2 / +10.7 ps    +55.0 / +11.8 ps
cluster setup / hold          +154.3 / +3.0 ps    +78.6 / +3.1 ps
flat setup / hold             +57.0 / +4.2 ps     +45.0 / +4.0 ps
port skew                     18.3 ps             25.5 ps
tile / cluster SLVT           4.1% / 0.1%         4.6% / 5.5%
tile / cluster power (TT)     4.99 / 87.02 mW     5.66 / 98.60 mW
top static drop VDD / VSS     0.92% / 0.99%       1.03% / 1.12%
worst tile, both levels       1.20% / 1.18%       1.39% / 1.40%
die areas                     7,367 / 115,720     7,367 / 115,720
============================  ==================  ==================

Releases 1.1, 1.2 and 1.3 are rebuilt from the same checkout: ``make
cluster-final`` gives the 1.1 top, ``make eco-final`` the ECO revision of 1.2
(from exactly ``eco/01_rtl.patch`` and ``eco/02_bench.patch``), ``make
tile-final`` the 800 MHz tile of all three, and ``make grade-tile-final`` and
``make grade-cluster-final`` both levels of 1.3. ``make eco2-final`` and
``make grade-eco2-final`` give the second revision. Every ``make signoff``
checks the routed DEFs of all of them against ``runs/routed_defs.sha256``
and signs them off beside the second revision.

Release 1.4 keeps two findings that its tiles, as released, could not cure:
after each wrap of the sub-step counter one sub-step takes the bridge voltage
as 0, and ``HOST_STEP`` reads one sub-step high when two host slots lie less
than 11 cycles apart, which the interface of 1.4 makes a rule of the
program. Release 1.5 mends both.

Release 1.3
-----------

Release 1.3 of Mapusar-SLV is commit ``8760735``, a 900 MHz speed grade
of release 1.2. It has the function of 1.2 (the frozen RTL with
``eco/01_rtl.patch``, ID 0x534C5602, which does not tell the grades apart) and
is closed at 1.111 ns at both levels in the outlines of release 1.1. The
grade has its own constraints (``constraints/*_900*.sdc``), flow settings
(``flow/tile_900``, ``flow/cluster_900``), build folders and sign-off
configurations (``slv_tile_900``, ``slv_cluster_900``), whose limits are
locked. Its top is built from synthesis on the grade's tile, not as an ECO.
The commits that follow add this note, the README's figures, the report
excerpts and the run records, and the grade's DEF checksums to
``runs/routed_defs.sha256``; they change no file that a stage reads.

A ``make signoff`` from a clean checkout of that commit, with an empty
``build/``, the thread counts of the Makefile and the locked files beside the
checkout, rebuilt releases 1.1 and 1.2 and both levels of the grade from RTL
to GDS and views and signed off all five configurations (T11, K23, E5, GT3 and GK2 in
``runs/``):

::

   SIGNOFF PASS slv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks passed on every top and on both tiles in the same
run: round trip (5 cycles on both tiles), clock skew and insertion, flat
timing, reset, scan shift through every chain, cell mix with the 25% SLVT
limit and the drop of both levels at each tile. The routed DEFs of 1.1 and
1.2 matched their committed checksums, the grade's were those of GT2 and
GK1, and every run's ``record`` check passed. The run took 129 minutes and
built each of its 42 stages once (run record Release 1.3 run).

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

* The grade: the tile and the top at 1,111 ps. The routed layouts of 1.2,
  timed unchanged at that period, failed in seven tile classes (worst P at
  -82.0 ps) and in the probe port at the top (run B1). Synthesis at the
  shorter period and the flow's repair with all three Vt flavours closed
  every class on the first layout of each level, in the same outlines.
  The tile starts at 52.7% utilization in the outline of 1.1.
* The build: the top's stages take the tile's own stage hash, so a clean
  build runs each stage once and a changed tile rebuilds the top in the same
  call. ``make grade-TARGET`` runs any target for the grade.
* The project's checks: the cell-mix check fails above 25% SLVT, and the
  static drop of both levels at each tile is a check of its own
  (``make ir-combined``). ``make release-defs`` holds the routed DEFs of 1.1
  and 1.2 to ``runs/routed_defs.sha256``.
* ``make handoff`` gives the grade's views in ``build/handoff/grade_900``
  beside those of 1.2.

============================  ==================  ==================
Figure                        1.2 (T9, E4)        1.3 (GT2, GK1)
============================  ==================  ==================
clock                         800 MHz             900 MHz
tile setup at SS / hold FF    +65.2 / +10.7 ps    +55.0 / +11.8 ps
cluster setup / hold          +154.4 / +3.0 ps    +78.7 / +3.1 ps
flat setup / hold             +57.0 / +4.2 ps     +45.0 / +3.8 ps
port skew                     18.3 ps             25.5 ps
tile / cluster SLVT           4.1% / 0.1%         4.6% / 5.5%
tile / cluster power (TT)     4.99 / 87.0 mW      5.66 / 98.6 mW
top static drop VDD / VSS     0.92% / 0.99%       1.03% / 1.12%
worst tile, both levels       1.20% / 1.18%       1.39% / 1.40%
die areas                     7,367 / 115,720     7,367 / 115,720
============================  ==================  ==================

Releases 1.1 and 1.2 are rebuilt from the same checkout: ``make
cluster-final`` gives the 1.1 top, ``make eco-final`` the ECO revision, and
``make tile-final`` the 800 MHz tile of both. Their RTL, benches,
constraints and flow settings are those of commit ``7ed698e``. The build and
the project's scripts changed only in ways that leave each stage's output the
same (the stage keys, new options), and every ``make signoff`` checks their
routed DEFs against the committed checksums and signs them off beside the
grade.

Release 1.2
-----------

Release 1.2 of Mapusar-SLV is commit ``7ed698e``, the ECO revision of the
cluster. It adds the STOP_AT register, which ends a run after a chosen
sub-step, and reads ID 0x534C5602 (Mapusar-SLV interface, Stop at a
sub-step). The change was made as a functional ECO on the routed top of
release 1.1: the tile, the outline, the pins, the placement and the clock tree
of 1.1 stay, and only the changed logic was moved in. The commits that follow
add this note, the README's figures, the pictures and the run records, and
change no file that the build reads.

A ``make signoff`` from a clean checkout of that commit, with an empty
``build/``, the thread counts of the Makefile and the locked files beside the
checkout, rebuilt release 1.1 from RTL to GDS and views, applied the ECO,
and signed off all three configurations in the release run (T9, K22 and E4
in ``runs/``):

::

   SIGNOFF PASS slv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS slv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS slv_cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks passed on both tops in the same run: round trip,
clock skew and insertion, flat timing, reset, scan shift through every chain
and cell mix. The routed DEFs of the tile and the 1.1 top were identical to
those of the recording runs T6 and K19, and the ECO layout to that of E2,
byte for byte, so the figures equal those recorded in ``runs/signoff.csv``.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

* STOP_AT at 0x058 (``[15:0]`` sub-step, ``[16]`` enable, reset 0, refused
  while running or with a start pending) stops the run at the end of the
  matching sub-step, as a CTRL stop written in it would. ID reads 0x534C5602.
* The RTL, testbench, model and cases of 1.1 stay frozen. The change is two
  patches in ``eco/``, which make applies to a copy under ``build/eco/src``.
  The ECO bench adds the STOP_AT checks to its twelve runs and closes the
  ``event_stall`` miss of the 1.1 bench.
* The ECO on the routed database: the patched RTL synthesized with the
  release's script, 28 changed and 17 new registers found by comparing both
  syntheses, their cones (448 gates) moved in, 191 dead gates removed, the
  new flops clocked from the nearest leaf with room and stitched into chain
  4, every start cell locked, the touched nets routed again, and the
  release's hold ECO run with its own margins, which found nothing to repair.
* ``signoff/slv_cluster_eco.toml`` signs off the ECO layout against the same
  limits with a ``[frozen]`` table whose start is the 1.1 layout, and goals of
  no start cell moved, at most 930 cells added and the 1.1 die area.
* ``make handoff`` now hands off the ECO revision's top beside the tile.
* A second mutant draw, run as a review probe on the first release
  candidate (commit ``805282f``, which passed its own release run), left eight
  survivors that show at the cluster pins. The ECO bench checks for each of
  them in its ``host``, ``realign`` and ``apb_reset`` runs, and the release
  was run again from the commit that holds those checks.

==========================  =================  =================
Figure                      1.1 (K22)          1.2 (E4)
==========================  =================  =================
cluster setup at SS         +154.3 ps          +154.4 ps
cluster hold at FF          +3.0 ps            +3.0 ps
flat setup / hold           +57.0 / +4.2 ps    +57.0 / +4.2 ps
top cells, placed           25,643             25,917
cluster power (TT)          87.0 mW            87.0 mW
top static drop VDD / VSS   0.92% / 0.99%      0.92% / 0.99%
worst tile, both levels     1.20% / 1.17%      1.20% / 1.17%
chain 4 / chain 5           6,113 / 87         6,130 / 87
die area                    115,720 um2        115,720 um2
==========================  =================  =================

Release 1.1 is rebuilt from the same checkout: ``make cluster-final`` gives
its routed database, and its sign-off configuration
``signoff/slv_cluster.toml`` signs it off in every ``make signoff``. Its RTL,
bench and flow files are those of commit ``374350a``.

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
