Mapusar-SLV verification plan
=============================

Two testbenches check the RTL against the Mapusar-SLV interface document and
the reference model. The tile bench drives one ``slv_tile`` at its own ports,
cycle by cycle, and the cluster bench drives the whole ``slv_cluster`` at its
pins. Both play the model's cases in ``tests/cases`` and compare probe words,
status words, drop counters and final register files with the model, and both
check the timing rules of the interface document that they can see at their
ports. Expected values come from the model or from a rule of the interface
document, never from the RTL. The sign-off command runs both benches in
Verilator, measures their coverage and grades them on mutants drawn from the
RTL.

Two smaller benches serve the project's own checks: a four-state reset check
of the cluster, and a scan shift through every chain of the routed netlists.

Benches
-------

=========================  ===============  ==============================================================
Bench                      Top              Stimulus and checks
=========================  ===============  ==============================================================
``tb/slv_tile_tb.sv``      ``slv_tile``     microwords, events and load-bus words at the tile pins; probe
                                            and read-back words, status and register file against the
                                            model and the tile timing rules
``tb/slv_cluster_tb.sv``   ``slv_cluster``  APB transfers, event and control words on the window grid,
                                            random ``pr_ready`` and trace words; probe words, registers,
                                            tile status and register files against the model
``tb/slv_reset_check_tb``  ``slv_cluster``  every control output known under reset and after it
``tb/slv_scan_shift_tb``   netlists         a pattern through every scan chain of the tile and cluster
=========================  ===============  ==============================================================

The cluster bench runs ``pclk`` at 1.613 ns for bulk loads and read-backs, to
keep the runs short. Every solver run, reset and handshake check uses a 9.973
ns ``pclk``, slightly off 10 ns so that its phase to ``clk`` drifts. A
watchdog ends every run, and a run passes when its last line is
``BENCH PASS``.

Tile runs
---------

==============  ======================================================================
Run             What it checks
==============  ======================================================================
``round_trip``  the smallest issue distance at which a dependent operation sees its
                producer, printed as ``round_trip_cycles``
``collision``   several write ports on one entry, highest lane wins, sticky bit
``load``        register and status accesses with ``op_run`` low and their latencies,
                accesses around a stop waiting for the drain
``detector``    first W boundary, mode changes and fraction timing against a detector
                model, small magnitudes and turn-off exactly at zero
``reset``       reset in mid-traffic, quiet write ports, register file kept, a load
                word in the first cycle after reset
``workload``    the converter case, played at the pins of one of its tiles
``ops``         every operation on every lane
``events``      window edges, early, late and stale events, a full buffer
``host``        coefficient writes in mid-run
``dcm``         discontinuous conduction
==============  ======================================================================

Cluster runs
------------

Runs are named by their ``+test=`` value, ``make build/sim/slv_cluster_tb.NAME.log``
runs one, and ``make sim-cluster`` runs all.

================  ====================================================================
Run               What it checks
================  ====================================================================
``workload``      the converter case through the whole cluster, with ``pr_ready``
                  high, so that it gives ``substep_cycles`` and the power activity
``ops``           every operation on every lane, both PWL tables, table loads
``events``        window edges, early, late and stale events, a full tile buffer, a
                  realign, cluster-level drops
``host``          coefficient writes in mid-run and HOST_STEP after each
``dcm``           discontinuous conduction through all four mode changes
``readback``      every row of the three SRAMs, holding registers, register file
                  read-back, SRAM 3 and unlisted addresses refused
``busy``          each refused access while a start is pending and while running, a
                  table load racing a start word
``apb_reset``     ``presetn`` in mid-transfer and short pulses, transfers after it, a
                  tile write abandoned while it waits for its host slot
``core_reset``    ``rst_n`` during a run and a transfer, refusals in reset,
                  ``ev_ready`` and the first cycle after reset, leftover requests
``backpressure``  probe FIFO full with ``pr_ready`` low, ``PR_DROP``, oldest words kept
``event_stall``   events for one tile streaming across a stop, drop counts, a start
                  while one is pending
``realign``       realign in mid-program, probe timing on the new grid, PWL on every
                  segment and lane, detector with ``u`` exactly 0 and below 0
================  ====================================================================

Stimulus rules
--------------

Some behaviour is left undefined by the interface document, and the bench
must not stray into it, or it would test the RTL's answer instead of the
specification. The cluster bench therefore checks its own stimulus against
these rules and fails the run on a breach. Each check was seen to fail once on
a stimulus written to break it.

=====================================================  ===============================================
Rule (interface document, section)                     Bench check
=====================================================  ===============================================
a leg's edges are sent in time order (Window grid)     each edge of a leg against its last edge with
                                                       the same window number, if handed over within
                                                       two program lengths
one APB transfer at a time, so a tile holds one        no APB transfer starts while another is under
pending register access (Load bus and read-back)       way
no register access from a start word to the grid       every TILE_WDATA and register TILE_READ against
origin (Refused accesses)                              the start words handed over
no tile access from a stop until STATUS shows the      no TILE_WDATA, TILE_READ or TILE_CONFIG while a
sequencer stopped (Refused accesses)                   stop is open or when one arrives
=====================================================  ===============================================

A stop counts as open from its stop word or CTRL write until the bench reads
STATUS with the sequencer stopped, or until a core reset.

Results
-------

Measured with the sign-off command's ``bench``, ``coverage`` and ``mutants``
groups on the cluster, with the default mutant draw. The tile figures are from
the tile's sign-off run T3, and the tile bench has not changed since.

===============================  =====================  =====================
Figure                           Tile                   Cluster
===============================  =====================  =====================
runs passing in Verilator        10 of 10               12 of 12
simulation time, all runs        not measured           19.4 s (limit 40 s)
line coverage                    99.6% (531 of 533)     98.6% (1,083 of 1,098)
branch coverage                  99.0% (195 of 197)     97.7% (427 of 437)
mutants, all modules             30 of 30               28 of 30 (bar 26)
mutants, control logic           20 of 20               18 of 20 (bar 14)
proved equivalent                2                      3
===============================  =====================  =====================

The cluster's simulation time was 19.4 s with the runs one after the other on
a quiet machine. The sign-off command recorded 19.7 s and 21.1 s in its two
runs, and the bench before its stimulus checks took 19.9 s under the same
conditions.

Surviving mutants
-----------------

No traffic that the interface document allows tells these four apart from
the design, so they stay as survivors, and the rule behind each is stated in
the interface document. Mutants 3, 4 and 105 were told apart on a copy of the
bench that broke the rule on purpose. Nothing at the cluster pins reaches
mutant 110.

======  ====================================  ==============================================================
Number  Place                                 Reason
======  ====================================  ==============================================================
3       core registers, ``tile_in_run``,      It changes HOST_STEP only after a register access that is
        EXECUTE match stuck at 1              under way when the sequencer starts or stops, where HOST_STEP
                                              is undefined. A write in a program without a host slot,
                                              waiting for the stop, read HOST_STEP 0 on the design and 4
                                              with the mutant.
4       tile 6 load port,                     It loses the reload of the detector's current value only if
        ``refresh_pending[2]`` stuck at 0     item 1 reaches the tile within the drain after ``op_run``
                                              falls. With a 10 ns ``pclk`` that needs a TILE_CONFIG transfer
                                              begun about 14 cycles before STATUS shows the stop, so one
                                              that spans the stop. Transfers begun 14 and 15 cycles before
                                              told the mutant apart, none from 6 cycles before on, and
                                              those from 22 cycles before were refused.
105     tile 11 averager, bit 7 of leg B's    Bit 7 of a high time is only set when a falling edge takes
        high time                             more than ``H``, which needs edges out of time order. Two such
                                              edges in one window changed ``v``, and the design's own ``v``
                                              then differs from the model's too.
110     tile 2 load port, ``write_address``   The address only matters if the pending access changes
        loaded in every cycle                 between the host slot and the write four cycles later. The
                                              core registers send a tile's next register access only after
                                              its ``rb_valid``, so no input at the cluster pins reaches it.
======  ====================================  ==============================================================

Known misses and weaknesses
---------------------------

* In the bench of release 1.1, ``event_stall`` fails in the simulator at the
  default seed (``SIM_SEED=1``) on its restart probe-timing check, with the
  first probe word of sub-step 1 one cycle later than that of sub-step 0. The
  run passes at seeds 2 and 3 and in Verilator. Random ``pr_ready`` can hold a
  sub-step's first word behind the previous sub-step's words in the FIFO,
  while the check expects a fixed latency. The frozen bench keeps this miss;
  the ECO revision's bench closes it (below).
* The cluster bench never sends TILE_WDATA or TILE_READ to tiles 12 to 15,
  so their refusal is untested there. No cluster run saturates ``EV_DROP``,
  ``PR_DROP`` or a tile's drop count, clears the collision bit or enables
  probe slot 1 alone. These are the uncovered lines and branches, with the
  core registers' default arms, which the APB bank's decode makes
  unreachable.
* No run checks the data of a register access that waits for the stop in a
  program without a host slot.
* The edge-order check pairs edges by window number and handover time, so it
  can miss a breach in a window that a realign has stretched.
* The gate-level runs and the tile's sign-off groups were not repeated for
  this plan.

ECO revision
------------

The ECO revision (release 1.2) keeps the frozen bench and cases of 1.1 and
patches a copy of them (``eco/02_bench.patch``) with the STOP_AT register and
the new ID. Its twelve runs are the same, and ``make eco-sim`` runs them in
the simulator at seeds 1 to 3; sign-off runs them in Verilator on the patched
copy. The cases are read from the copy through ``+cases``.

================  ====================================================================
Run               STOP_AT and ID checks added
================  ====================================================================
every run         ID reads 0x534C5602; STOP_AT reads 0 after reset; after each case,
                  SUBSTEP equals the case's sub-step count and no probe word of the
                  last sub-step arrives
``events``        model case ``stop_at``: STOP_AT 29 with no stop word, a realign and a
                  start word in sub-step 29; STATUS, SUBSTEP, probe words, ``EV_DROP``
                  and tile status against the model
``readback``      STOP_AT reads back bits 16:0 only; unlisted addresses leave it alone
``busy``          STOP_AT writes refused while running and while a start is pending,
                  value kept; reads while running
``event_stall``   STOP_AT 4 stops twice without a new write (the enable stays set); a
                  stop word and a start word in that sub-step give one stop; a CTRL
                  stop in it gives one stop; with the enable cleared the run goes on
``realign``       a realign word in the STOP_AT sub-step loses to the stop and is not
                  counted; two realigns before it move the sub-step, which still ends
                  the run
``backpressure``  STOP_AT 0 ends the run after its first sub-step, with no probe words
``core_reset``    a core reset in mid-run and while idle clears STOP_AT; a STOP_AT
                  write cut by a core reset fails and leaves 0
``apb_reset``     STOP_AT survives an APB reset in mid-run and one in its own sub-step,
                  and the run still stops there
================  ====================================================================

``event_stall`` is closed in this bench. Its restart check now notes for each
sub-step whether ``pr_valid`` was low in the cycle before the first word. A
word that entered an empty FIFO must have exactly the latency of the other
such sub-steps, as before. A word held behind earlier ones may come later,
but ``pr_valid`` must stay high from the expected cycle until it leaves, so
a word that is late for any other reason still fails. The run passes at seeds
1, 2 and 3 in both simulators.

Each new check was seen to fail: every run fails on the RTL of 1.1, and
copies of the patched RTL with one fault each (STOP_AT never matching,
stopping a sub-step early or late, the enable ignored, the realign winning or
counted, the write not refused, no reset, the enable missing on read or
cleared after the stop) were all told apart. Two such faults were not: a CTRL
stop left pending after a STOP_AT stop, which the sequencer clears anyway when
fetching ends, so it changes nothing; and a refusal that misses the cycles
between a start word's handover and the sequencer seeing it, which no access
at the pins can place a write into, for PROG_LEN as for STOP_AT.

In the release run of 1.2 (E4) the patched copy reached 98.8% of lines
(1,094 of 1,107) and 98.0% of branches (432 of 441); the lines and branches
left out are those of 1.1, and every line of the STOP_AT logic is reached.
The sign-off command's default mutant draw on the patched copy holds no
mutant in the STOP_AT logic, and gives the same result as in 1.1 (28 of 30,
18 of 20, the same four survivors). As a review probe, a second draw
(``--seed 2``) caught only 23 of 30 over all modules on the bench as first
patched. Eight of its nine survivors show at the cluster pins under traffic
that the interface allows, and the ECO bench now checks for each of them:

============= ====================================================================
Run           Check added for the second draw's survivors
============= ====================================================================
``host``      a mid-run register write to every tile in its own sub-step, timed
              between two host slots, with HOST_STEP after each and the counters
              after the stop (tile 4's host-slot flag, mutant 11)
``realign``   a lane-port program after the detector checks: every lane reads
              entries 3 and 19, which differ in address bit 4 only, through MOVZ
              and MAC, writes entries 24 to 26, lane 2 writes the detector's
              ``u``, probe slot 1 watches an entry that the program never writes;
              probe words, read-back of the entries, and the mode after a probe
              item with data bit 2 set (mutants 6, 12, 29, 30, 97, 107)
``apb_reset`` transfers whose setup phase starts on the second ``pclk`` edge after
              ``presetn`` rises must be refused, after a long and a short pulse
              (the APB reset synchronizer, mutant 25)
============= ====================================================================

Each check was seen to fail on a copy of the RTL with its fault, and the
second draw then caught 29 of 30 over all modules and 20 of 20 in control
logic. The ninth
survivor (14, a table row's clock gate on the inverted clock) changes nothing
at the pins: the row takes the same data half a cycle early, and no table
read can meet a table write, since loads are refused from a start word on
and a load after a stop reaches the tables after the last read. The frozen
bench of 1.1 keeps these gaps.

The wrap of the 16-bit counter is not reached in any run of this bench. A
run with one-cycle sub-steps (PROG_LEN 0) and probes enabled gave probe words
out of order and repeated in a review simulation. Both are taken up by the
second revision below and by the run record Short programs in release 1.2.

Second ECO revision
-------------------

The second ECO revision (release 1.4) applies ``eco/04_bench.patch`` over the
bench, model and cases of release 1.2, in its own copy under
``build/eco2/src``. The bench was written from the interface, without the
RTL patch at hand. The model refuses a program shorter than 11
microwords and takes ``v`` as 0 in every sub-step numbered 0, and a new case
(``min_length``) runs the shortest accepted program. The sign-off bench keeps
twelve runs, its limit, so two of them carry the new checks after their own:

================  ====================================================================
Run               Checks of the second revision
================  ====================================================================
every run         ID reads 0x534C5603
``readback``      after its own checks: every PROG_LEN value from 0 to 9 refused with
                  31 kept, 10 and 255 accepted and read back, 9, 0 and 0x309 refused
                  after them; 40, 9 and 255 refused while a start is pending and while
                  a run at 11 microwords goes on; after ``presetn`` a write on the
                  first edge refused and, on the third, 9 refused and 10 taken; after
                  ``rst_n`` a write during the reset refused and 9 or 0 in the first
                  cycle after it refused
``dcm``           after its own case: case ``min_length``, 11 microwords, both probe
                  slots of every tile, the detector with all four mode changes and
                  gate edges on every tile, word by word against the model; words may
                  drop only in order and as counted in ``PR_DROP``
``wrap``          not in the sign-off list (``make eco2-sim``): 65,536 sub-steps at 11
                  microwords with STOP_AT disabled, no forcing; four tiles' probe
                  words cross the wrap in order, ``v`` is 0 in the sub-step numbered
                  0 after it, SUBSTEP and HOST_STEP on either side; then STOP_AT
                  0xFFFF stops after 65,536 sub-steps with SUBSTEP 0 and STOP_AT 0
                  after the first
================  ====================================================================

``wrap`` takes 12 to 22 s in the simulator, so it stays out of the sign-off
list, whose runs must stay under 40 s together because mutants and
gate-level simulation repeat them. ``make eco2-sim`` runs all thirteen at
seeds 1 to 3, and CI runs ``wrap`` at seed 1.

Tests of the 1.2 bench that programmed a length below the minimum, or
relied on a write of such a value, changed with the rule:

===============  ==========================================================  ==========================================
Run              Change                                                      Reason
===============  ==========================================================  ==========================================
every run        expected ID 0x534C5603                                      the new ID
``readback``     the PROG_LEN loop writes 10, 45, ... 255 in place of 0,     0 is refused now
                 85, 170, 255
``busy``         the write refused while busy is 12 in place of 7            7 is refused at any time, so it no longer
                                                                             showed the busy refusal
``apb_reset``    PROG_LEN 5 becomes 10                                       5 is refused now
``core_reset``   writes during and just after the core reset, and the        9 is refused at any time, so these writes
                 leftover writes, use 12 to 15 in place of 9 to 12           no longer showed the reset's own effect
===============  ==========================================================  ==========================================

No case had a program shorter than 11 microwords, so no case changed, and
the generator still writes the old cases byte for byte. The locked bench of
1.2 (``eco/02_bench.patch``) stays as it is.

Each new check was seen to fail once: the ``readback`` additions on the RTL
of release 1.2 (34 errors, the ID and every refusal), ``min_length`` with one
bit flipped in its expected probe words, and ``wrap`` with the bench
expecting ``v`` carried across the wrap. The fifteen runs (the twelve, the
separate ``prog_len`` and ``min_length`` checks before they were folded in,
and ``wrap``) passed at seeds 1 to 3 in the simulator.

The sign-off command's function groups on the second revision's copy
(``slv_cluster_eco2``, a run of its own before the release run) reached 98.8%
of lines (1,094 of 1,107) and 98.0% of branches (432 of 441), and its
default mutant draw caught 28 of 30 and 18 of 20 in control logic, with the
same four survivors as release 1.2 (above). That draw holds no mutant in the
new refusal, so faults were placed there by hand, each in a copy of the
patched RTL, and ``readback`` failed on every one: the compare taken as
``<=`` (10 refused), the rule left out, a minimum of 9, all 32 data bits
compared (0x309 accepted), and the old ID.

Third ECO revision
------------------

The third revision (release 1.5) applies ``eco/06_bench.patch`` over the
benches, model and cases of release 1.4, in the revision's own copies under
``build/tile_eco3/src`` and ``build/eco3/src``. The tests were written from
the interface and the faults of release 1.4 by someone other than the
patch's author. The model applies the oldest buffered event that is not for
the next window, takes an event into a full buffer when an entry leaves in
the same cycle, and takes ``v`` as 0 only at a run's first window close.
No generated case changed.

=================================  ====================================================================
Run                                What it checks
=================================  ====================================================================
``tile:held_events``               the change request's case at 64 microwords (sub-steps 3 and 4 read
                                   v 0x01E0000 and 0xFD40000, no drop); two held edges of one leg with
                                   the other leg's last edge in the last counted cycle; one leg held
                                   ahead of the other over two windows; both legs held; four held
                                   edges and an edge for the window after at the grid point; random
                                   legal traffic at 32 and 64 microwords, whose first edge of a window
                                   may come at the grid point. Every window's v against the averager
                                   rule, and no drop
``tile:wrap_voltage``              a run of six sub-steps numbered 65,533 to 2 at 11 microwords with
                                   leg A high: 0 only in the run's first sub-step, +1.0 in the sub-step
                                   numbered 0 after the wrap
``cluster:wrap``                   as in the second revision, now with window 65,535's voltage in the
                                   sub-step after the wrap
``cluster:short_reset_probe``      ``rst_n`` low for 20 to 100 ps between two clock edges at 32
                                   positions from 8 cycles before to 23 after a W boundary: no
                                   ``pr_valid`` for 100 cycles, no word taken until the next run
``cluster:reset_split``            six cases of a reset edge just before a sampling edge, the late
                                   arrival at one flop made by holding that flop across the edge
                                   (``u_apb_bank.request``; ``u_core_regs.busy``, ``state`` and
                                   ``armed``): the transfer fails or is abandoned, and the next one
                                   completes with the right value. It reaches inside the cluster, so
                                   it is built only with ``SLV_WHITE_BOX`` (``make eco3-sim``) and is
                                   not a sign-off run
``cluster:host_step``              host slots 1 to 10 cycles apart across the end of the sub-step at
                                   11, 32, 40 and 256 microwords; 24 reads and 12 writes each, the
                                   performing sub-step told by the data: HOST_STEP equals it
=================================  ====================================================================

The tile's two runs join its sign-off list, which then has twelve. The
cluster's sign-off list already has twelve, so ``short_reset_probe`` and
``host_step`` join coverage and mutants as a bench of their own in the
configurations ``slv_cluster_eco3`` and ``slv_cluster_900_eco3``, and
``make eco3-sim`` runs all sixteen runs at seeds 1 to 3. Every new run fails
on the RTL of release 1.4 and passes on the patch at seeds 1 to 3; the
bench's author also ran the five at seeds 4 to 13. The four held edges case
fails on a buffer that tests fullness before its pop (design review M-2).

900 MHz grade
-------------

The grade of release 1.3 has the RTL and benches of the tile and of the ECO
revision: the frozen tile with its bench, and the patched cluster with the
ECO bench. Its sign-off configurations run the same function groups (bench,
mutants, coverage, gate-level simulation) on those sources, so their results
are those of ``slv_tile`` and ``slv_cluster_eco``, and CI runs them once,
under those two configurations. For the grade CI runs the ``lock`` and
``design`` checks of both configurations and early sign-off of both levels.
The workload that gives the grade's power runs the clock at 1.111 ns
(``+period_ns=1.111``); the bench counts latencies in cycles, so every
other run is the same at either period. The tile's round trip is reported
from the routed 900 MHz tile in the grade's own round-trip report
(``make grade-tile-round-trip``).
