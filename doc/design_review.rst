Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it, in three readings: ordinary operation;
limits, errors and mode changes; and the budgets. A second reading of the
plan added the cases R-1 to R-4. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Runs are named ``bench:run`` (``tile`` or ``cluster`` bench, with its
``+test=`` value) or by the flow step.

========  ========  ===========================================  ================================================  =======================================
Finding   Severity  Failing case                                 Fix                                               Covered by
========  ========  ===========================================  ================================================  =======================================
DR-1      serious   Window parity cannot tell a late event from  Events carry the window modulo 4; a tile takes    ``cluster:events``, ``cluster:realign``,
                    an early one, and the source cannot see the  its current and next window and drops and         ``tile:events``
                    window grid after an APB start.              counts any other; a control word starts or
                                                                 realigns at a fixed delay.
DR-2      serious   An APB reset alone makes a toggle handshake  Four-phase request and acknowledge, idle at the   ``cluster:apb_reset``
                    start a core access with reset contents.     reset value on both ends.
DR-3      serious   The APB side cannot see a core reset, so a   ``rst_n`` reaches the ``pclk`` domain; core       ``cluster:core_reset``
                    write waits and lands after the reset.       registers refuse with ``apb_pslverr`` in reset.
DR-4      serious   The microcode SRAM has no free cycle for     SRAM windows refuse while the sequencer runs.     ``cluster:busy``
                    APB during a run.
DR-5      serious   A core reset drops host trace words.         Trace stages have no reset.                       ``cluster:core_reset``
DR-6      serious   A table load during a run takes effect at    Table and configuration loads only while          ``cluster:busy``
                    an undefined point.                          stopped.
DR-7      serious   A coefficient change stops all converters.   One pending register access per tile, performed   ``cluster:host``, ``tile:host``
                                                                 in the first host slot that it reaches.
DR-8      serious   A 12-bit APB address cannot hold direct      Every window is indirect; a 64-bit row commits    ``cluster:readback``
                    SRAM and tile windows.                       on its second data write.
DR-9      serious   Channel rows get no well taps.               Plain channels under hard blockages; trace bits   early sign-off (tap rule) on the placed
                                                                 cross unbuffered; port buffers in the spine.      top; floorplan check (no cell in a
                                                                                                                   channel)
DR-10     serious   The tile outline was sized before scan.      Outline sized with every flop at scan-flop area.  floorplan check (utilization after the
                                                                                                                   scan swap)
DR-11     minor     The stage budget was misadded.               About 990 ps per stage, counted in the            placed timing at SS with scan flops
                                                                 specification.
DR-12     minor     A flopped ``scan_en`` would be shifted.      ``scan_en`` is exempt from the boundary flops.    scan shift simulation
DR-13     minor     Gated register file and tables never see     No reset on them; loaded before the first start;  four-state reset check
                    the synchronous reset.                       control state is reset.
DR-14     minor     The detector could not restart conduction.   It also watches the diode voltage term.           ``cluster:dcm``, ``tile:dcm``
DR-15     minor     Nothing returned from a tile to APB.         Read-back port merged westward.                   ``cluster:readback``
R-1       serious   A full tile buffer blocked the event port,   The port never waits for a credit; a full buffer  ``cluster:event_stall``,
                    so a start word queued behind it never       drops and counts; buffers empty when stopped.     ``tile:events``
                    arrived.
R-2       serious   A reset of one handshake end could perform   Each reset reaches the other end through a        ``cluster:apb_reset``,
                    a write reported as failed, or let an old    synchronizer that asserts at once; the core acts  ``cluster:core_reset``
                    acknowledge complete a new request.          only on a request seen low since both resets;
                                                                 no new request until the core side is idle.
R-3       serious   A start word during a table load or SRAM     Busy from the start word's arrival; the start     ``cluster:busy``
                    access left the outcome undefined.           delay (64 cycles) exceeds any access under way.
R-4       serious   A realign in mid-program left the state      The running sub-step finishes and the sequencer   ``cluster:realign``
                    half updated.                                idles to the new grid point (320 cycles).
========  ========  ===========================================  ================================================  =======================================

Not taken
---------

One finding held that the probe and trace outputs lose their budget to a clock
latency of 400 to 500 ps. Sign-off counts port budgets from the mean clock
arrival at the port registers, so the latency does not use them up. What
remains is that the port registers of one clock must lie within the allowed
port skew of their mean, which the specification states and the clock-tree
report checks.

Floorplan of release 1.1
------------------------

The smaller outline of release 1.1 (a 28 um west block, a 5.4 um gap and a
16.2 um spine in place of 70, 10 and 24 um) changed the plan, so it was
reviewed again before its first layout by a reviewer who had no part in it,
given the requirements and the changed plan. The reviewer worked the cases
through a trial layout with a 34 um west block and a 13.23 um spine (F2):
area and wires in the narrower regions, the SRAM pins, timing across the tile
boundary and at the ports, the clock trunk and the early port stages, and IR
drop at the west end. Severity is high where sign-off would fail, medium where
a margin erodes and low for a weakness.

========  ========  ===========================================  ================================================  =======================================
Finding   Severity  Failing case                                 Fix                                               Covered by
========  ========  ===========================================  ================================================  =======================================
F-1       high      The port stages clocked one tree level       Listed as registers clocked apart for port        sign-off ``clocks`` and ``slack`` in
                    early lie 68 to 70 ps before the mean        timing in the sign-off configuration, with the    the release run
                    arrival at SS, beyond the 62.5 ps port       reason; their port paths stay timed against
                    skew bound (the plan had checked FF only).   their own arrival. Moving them one stage is what
                                                                 removes the input hold buffers, and a fraction
                                                                 of a stage cannot be set at both corners.
F-2       high      The hold ECO drove 22 ``tr_out`` port        The ECO takes the flow's don't-use list and       the ECO stage's own check (FLW-0152),
                    wires from HB1xp67 delay cells: 404 to 536   stops on any slew, capacitance or fanout          sign-off ``electrical``
                    ps of slew at SS against 320, and one        violation that it leaves.
                    capacitance violation.
F-3       high      The clock pin, centred on the new spine,     The pin is placed on the M4 track nearest the     the router's count (0), sign-off
                    lay off the M4 tracks and left one router    spine's middle.                                   ``routing``
                    violation.
F-4       medium    A 13.23 um spine filled its rows to 54% and  The spine is 16.2 um, which keeps its rows at     placement of K7 and the release run
                    10 um bins to 70%, above the placer's 60%    about 44%; the derivation in the specification
                    target, and needed 229 of 228 usable M4      takes the wires into account.
                    tracks at a cut.
F-5       low       The spine lost a row to the row grid (13.5   The rows are laid out from the south edge, so     ``make cluster-check`` (floorplan)
                    um planned, 13.23 built), and the plan gave  the spine keeps its full height; the
                    the curve SRAMs' places wrongly.             specification gives the places as built.
F-6       low       The probe output flops stand 75 to 258 um    None: the 625 ps budget holds with over 100 ps    sign-off ``slack`` (``pr_*``)
                    from the east pins, not at the east end,     at SS on K19. The specification now says where
                    as in 1.0; ``pr_data`` setup fell from       they stand.
                    +113 to +83 ps at SS.
========  ========  ===========================================  ================================================  =======================================

The reviewer found no fault in the west block and the SRAM pins (the rows
beside the SRAMs 11% used, SRAM paths with at least 506 ps of setup and
16.5 ps of hold), across the tile boundary (setup +164 ps into the tiles,
hold +24 ps), at the other ports, in the clock's slew, or in the west end's
IR drop by an estimate of its own, and did not check crosstalk, DRC or LVS,
which the release run and the open points cover.

ECO revision
------------

The ECO of release 1.2 (STOP_AT and the new ID on the routed top of 1.1) was
reviewed before its first signed-off layout by a reviewer who had no part in
it, given the requirements, the interface change and the ECO plan. The
reviewer worked each stop source against STOP_AT, the write refusal, both
resets, the new flops' leaves and chain places, the hold of the new paths,
and what the cone transfer replaces, partly in simulations of its own on the
patched RTL and by static timing on a trial ECO layout.

========  ========  ===========================================  ================================================  =======================================
Finding   Severity  Failing case                                 Fix                                               Covered by
========  ========  ===========================================  ================================================  =======================================
E-1       high      The patched copy held the 1.1 bench, which   The bench, model and cases get a patch of their   every run of the ECO bench checks ID
                    expects ID 0x534C5601 and lists 0x058 as     own: the new ID, STOP_AT in the register map,     and STOP_AT after reset; sign-off
                    unlisted, so every run failed, and no test   and the STOP_AT cases listed in the verification  ``bench`` of ``slv_cluster_eco``
                    reached STOP_AT.                             plan.
E-2       medium    A TILE_WDATA in the STOP_AT sub-step after   The settling rule for stops now runs from the     ``cluster:event_stall`` and the
                    its host slot completes after the stop, and  start of the STOP_AT sub-step; an access in that  bench's stimulus check for open stops
                    HOST_STEP reads 3 where the interface's      time spans the stop and leaves HOST_STEP
                    rules gave 4; software has no stop event to  undefined.
                    wait from.
E-3       medium    ``rst_n`` asserted after ``apb_pready`` had  The interface states the boundary: a transfer     ``cluster:core_reset`` (a STOP_AT
                    risen completes a STOP_AT write without      fails only if ``apb_pready`` has not risen, and   write cut by a core reset)
                    error, though the text said such a write     the reset then clears STOP_AT.
                    fails.
E-4       low       "65,541 sub-steps in the worst case"         A run stops after exactly number + 1 sub-steps,   ``cluster:backpressure`` (STOP_AT 0),
                    contradicted the rule that every start       and SUBSTEP reads (number + 1) mod 65536.         ``cluster:events`` (STOP_AT 29)
                    returns the counter to 0.
E-5       low       ``stop_at_substep[14]`` joined the chain in  A new flop now joins in front of the nearest      sign-off ``slack`` in shift mode,
                    front of a flop whose predecessor hangs on   flop whose predecessor hangs on the same leaf.    ``make eco-checks`` (scan shift)
                    another leaf, so one hop crossed leaves
                    (+23.6 ps of hold, safe only by the
                    repair).
E-6       low       The plan called the STOP_AT path about five  The specification gives the routed path: eight    sign-off ``slack``
                    gates; routed, it is eight cells with 580    cells, 580 ps of setup slack at SS.
                    ps of slack at SS.
E-7       low       The comparison of both syntheses ends        The plan says so, and ``cones.py`` reports the    sign-off ``equiv`` of the ECO layout
                    without a verdict and leaves out the 20      registers found each way (8 by comparison, 20     against the resynthesized RTL
                    registers that read a new one, which the     by reading a new register).
                    cone script finds from the netlist alone.
========  ========  ===========================================  ================================================  =======================================

The reviewer found no fault in the other cases worked: CTRL stop, stop word
and start word in the STOP_AT sub-step; a realign swept across the sub-step
and its gap; STOP_AT 0, 5 and 0xFFFF with one-cycle sub-steps; writes refused
while running and across a start word; the decode of 0x058; ``presetn`` in
mid-run; the 191 removed gates, none on a clock, scan-enable or tie net; the
new paths' setup (+355 ps) and hold, and the new scan inputs' hold (at least
+23.6 ps in shift mode). It did not check a write in the start word's
handover cycle, which the interface leaves undefined, or the ECO's sign-off
run. It saw probe words out of order and repeated with one-cycle sub-steps
(PROG_LEN 0) and probes enabled, which is behaviour of release 1.1 and was
not investigated further.

900 MHz grade
-------------

The plan of the 900 MHz grade (specification, 900 MHz grade) was reviewed
before the grade's first layout by a reviewer who had no part in it, given the
requirements, the interface and that section. The reviewer worked each port
budget at 1,111 ps against its registers' places and clock arrivals, the
round-trip stages, hold at FF, the combined static drop at the worst tile, the
SLVT share as the cell-mix check counts it, the exceptions of the grade's
constraints, and what a rebuild of 1.1 and 1.2 still needs, partly by timing
sessions of its own on the layouts of release 1.2 and bench runs at 1.111 ns.

========  ========  ===========================================  ================================================  =======================================
Finding   Severity  Failing case                                 Fix                                               Covered by
========  ========  ===========================================  ================================================  =======================================
G-1       high      The grade's tile outline was sized again     The grade keeps the outline of 1.1                sign-off goal ``die_area_um2`` of
                    from its own synthesis: 22,069 cells give    (``TILE_OUTLINE``, ``floorplan_size.py --die``),  ``slv_tile_900``; the top's floorplan
                    86.778 x 86.940 um, 7,544 um2 against the    which starts at 52.7% utilization.                check on the grade's tile
                    7,400 um2 limit, and a new top floorplan.
G-2       high      The grade's top configuration asked 125 ps   The scan ports' functional budget is 10% of each  sign-off ``sdc`` of ``slv_cluster_900``
                    outside for the scan ports, where its SDC    clock's period (``input_pct``).
                    sets a tenth of 1,111 ps, 111.1 ps: the
                    ``sdc`` check fails at every corner.
G-3       medium    The FIFO output registers that drive         The plan drops the early clock. Both sides are    project flat timing and sign-off
                    ``pr_data`` also capture ``pr_ready``: for   repaired by cell speed, and the top repairs to    ``slack`` of the grade's top
                    bit 17 the input has +21.1 ps and the        30 ps, which covers the 28 ps by which the flat
                    output -26.2 ps, so clocking the registers   check reads port inputs worse. The table gives
                    early cannot close both, and ``pr_ready``    the probe input and the flat figures.
                    already fails flat at -7.0 ps.
G-4       medium    No check enforced the 25% SLVT limit: the    ``cell_mix.py`` fails above 25%                   ``make cell-mix`` on every routed
                    cell-mix check printed PASS at any share.    (``--max-slvt``); ``make cell-mix-fault`` sets a  level, ``make cell-mix-fault``
                                                                 limit under the tile's share and must fail.
G-5       medium    The grade's top read the typical view of     The top's flow gets the typical view from the     the grade top's views and hand-off SDC
                    the 800 MHz tile, so its TT views and        tile results that it is given, as it gets the     at TT
                    hand-off depended on ``build/tile``.         slow and fast ones.
G-6       medium    The plan's second cures (early clocks, a     Every cure of the grade stands in its own         ``make release-defs`` in the release
                    skew bound) would edit files that the 1.1    settings or variables; the routed DEFs of T6,     run
                    and 1.2 flows hash, and change their DEFs;   K19 and E2 are checked against committed
                    the DEF checksums were not committed.        checksums.
G-7       low       The plan said 516 ps from the event pin to   Corrected: the path takes 286 ps of the 516 ps    specification, 900 MHz grade
                    its register (it is the window; the path     window; the APB inputs are listed; the interface
                    takes 286 ps), left out the APB inputs' 5.6  gives the grade's clock; the round-trip fault
                    ps of hold, and the round-trip fault looked  takes any period.
                    for a 1,250 ps period only.
========  ========  ===========================================  ================================================  =======================================

The reviewer found no fault in the trace and APB budgets (over 230 ps of
setup at 1,111 ps in both views), in the tile's split of its port cycles
(711 ps outside, 35 ps minimum), in the port skew (registers on port paths
within -10.8 and +13.2 ps of the mean, against 55.6 ps), in the round trip
(5 cycles, under the cap of 6) and the sub-step (32 cycles), in the Vt
arithmetic of the plan, in the drop at the worst tile (about 1.35%), in the
exceptions' reasons at 1,111 ps, or in the workload's period, which the
simulator ran at 1.111 ns with every functional run passing. It did not check
a layout or a sign-off run of the grade.

Second ECO revision
-------------------

The rule of release 1.4 (a minimum program length held at the APB
registers, the counter's wrap stated in the interface) was reviewed before
the RTL patch was final by a reviewer who had no part in the change, given
the requirements, the interface and the specification's new sections. The
reviewer worked writes of 9, 0, 255, 0x100 and 0x10A while stopped, while
running and in the first cycle after each reset, STOP_AT at 11 microwords,
the wrap with STOP_AT 0 and 0xFFFF, and each unit of the specification's
Program length table at the minimum, partly in simulations of its own on the
patched RTL.

========  ========  ===========================================  ================================================  =======================================
Finding   Severity  Failing case                                 Fix                                               Covered by
========  ========  ===========================================  ================================================  =======================================
P-1       high      The bench of 1.2 on the patched RTL: every   A bench patch of its own                          sign-off ``bench`` of
                    run fails on the new ID, and ``readback``    (``eco/04_bench.patch``) with the new ID, the     ``slv_cluster_eco2`` and
                    and ``apb_reset`` write PROG_LEN 0 and 5.    rule's cases and the old tests' lengths moved to  ``slv_cluster_900_eco2``
                                                                 10 or more.
P-2       medium    Old checks that wrote 9 or 7 in the first    Those checks write 10 or more, and new cases      ``cluster:prog_len``,
                    cycle after a reset or while busy are now    write 9, 0, 0x100 and 255 (verification plan,     ``cluster:core_reset``,
                    refused for the value and test nothing; no   Second ECO revision).                             ``cluster:busy``
                    run wrote a value below the minimum.
P-3       high      Two host slots closer than 11 cycles (rows   No change to the RTL. The interface makes it a    ``cluster:host``; listed as a finding
                    0 and 31 at 32 microwords): HOST_STEP reads  rule of the program (Microword) and the table     of 1.4, mended in 1.5
                    one sub-step high in 11 of 12 writes, at     says what sets the limit; the APB registers
                    every length.                                cannot hold a rule on the microcode.
P-4       medium    The specification gave HOST_STEP off by      Corrected to ``floor(10 / L)``: 10, 5, 3, 2, 2,   run S1, reviewer's forced-length runs
                    10, 5, 2, 2, 2 below the minimum; at three   then 1.
                    microwords it is 3.
P-5       medium    Which sub-step a stop or realign word ends   The interface gives the window: a word handed     reviewer's stop sweep at 11
                    was stated only for a word at ``P(n)``; one  over in ``[P(n), P(n+1) - 5]`` acts on ``n``, a   microwords; ``cluster:realign``
                    in the last four cycles of window ``n``      later one on ``n + 1``.
                    acts on ``n + 1`` at every length.
P-6       medium    The documents covered release 1.2 only       The specification gives the scope for 1.1 and     run S1
                    below the minimum.                           1.3 and what was simulated for each.
P-7       low       The rule was said to be held at the APB      "APB registers"; the check sits in the core       none needed
                    bank; it sits in the core registers, behind  registers, and a refused write takes the core
                    the handshake.                               handshake's wait states like any core write.
========  ========  ===========================================  ================================================  =======================================

The reviewer found no fault in the refusal itself: 9, 0, 0x100 and
0xFFFFFF09 were refused with the old value kept, 255 and 0x10A accepted as
0xFF and 0x0A, refused writes read 0, writes while running and before the
handshake is idle after either reset were refused, and the reset value 31 is
above the minimum. STOP_AT at 11 microwords stopped as stated (5 gave
SUBSTEP 6, 0 gave 1, 0xFFFF with a forced counter gave 0), and a run with
STOP_AT disabled passed the wrap. The patch adds no flop. It did not simulate
the detector, averager, entry monitors, load port refresh, spine buffers,
window grid, CTRL stop and realign gap at the minimum (run S1 covers them),
HOST_STEP for reads, other seeds, release 1.1, the grade, or the ECO layouts.

Third ECO revision
------------------

The mends of release 1.5 were reviewed before the RTL patch was final by a
reviewer who had no part in them, given the interface, the specification,
the faults of release 1.4 and both versions of the RTL. The reviewer worked
random legal event traffic at 11, 16, 32 and 64 cycles a window against a
model of the averager, resets of either domain from 20 ps to 30 ns at every
point of a core-register transfer, short core resets around the W boundary,
and host slots 1 to 10 cycles apart at 11, 32, 40 and 256 microwords, in
simulations of its own.

========  ========  ===========================================  ================================================  =======================================
Finding   Severity  Failing case                                 Fix                                               Covered by
========  ========  ===========================================  ================================================  =======================================
M-1       medium    A core reset in the response cycle of an     ``apb_pslverr`` alone takes the gate, and         ``cluster:reset_split``; reviewer's
                    acknowledged read failed it and gated        ``apb_prdata`` keeps the core's answer, so a      sweep of reset positions; interface
                    ``apb_prdata`` to 0 as well, so a master     master that samples the error low takes right     (Clock-domain handshake) gives the
                    that sampled the error low just as the       data. The interface states that a transfer that   outcome
                    reset asserted could take 0 as data.         has not completed when the reset asserts fails.
M-2       medium    Four held edges of window ``n`` and an edge  A push into a full buffer is taken in a cycle     reviewer's random traffic (5 to 15
                    for ``n + 1`` handed over at ``P(n)``: the   that pops the head.                               drops in 400 windows before, none
                    new edge found the buffer full and was                                                         after); ``tile:held_events``
                    dropped, though the head left in that
                    cycle. Release 1.4 does the same.
========  ========  ===========================================  ================================================  =======================================

The reviewer found the other mends sound: the change request's event case
and random legal orders applied every event once, in order per leg, with
drops counted as the interface says; the bridge voltage was 0 only at each
run's first close and right after the wrap; no probe word left after a
short core reset at any of 32 positions; no handshake hung in any reset
sweep, and no transfer was both performed and failed; HOST_STEP was right
for every slot spacing and length tried. It did not run M-2 through the
whole cluster, simulate the grade, or check gate-level behaviour or the
synchronizers' metastability, and it reasoned through a buffer flush at a
stop and a core reset reaching the core's flops at different times without
simulating them.
