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
                                                                 in the host slot of the next sub-step.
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
