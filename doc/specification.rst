Mapusar-SLV specification
=========================

Mapusar-SLV is the solver cluster of a hardware-in-the-loop simulator. Each of
its twelve tiles advances one isolated resonant converter (full bridge, series
inductor and capacitor, transformer with a magnetizing branch, diode rectifier
and output capacitor) by one explicit sub-step every 32 cycles of an 800 MHz
clock, that is 25 million sub-steps per second per tile. A sequencer at the
west end reads one microword a cycle from a microcode SRAM and broadcasts the
lane operations to all twelve tiles, which run the same program in lockstep on
their own state and coefficients. The cluster is hardened on ASAP7 in two
levels: ``slv_tile``, hardened once and placed twelve times, and the top
``slv_cluster``.

What is visible at the ports and registers is specified in the Mapusar-SLV
interface document. This document gives the structure, the floorplan, the
clocking and the budgets behind it. The reference model in ``model/`` defines
every result bit, and both testbenches compare against it.

Parameters
----------

==================  ==========================  ======================================
Name                Value                       Note
==================  ==========================  ======================================
``LANES``           3                           package constant, never overridden
cycles a sub-step   32 (96 / ``LANES``)         program length register, reset 31
state               Q6.22, 28 bit               register file width
coefficient         Q2.16, 18 bit               low 18 bits of an entry
edge time           6 bit, 1/64 of a sub-step   gate-event resolution
==================  ==========================  ======================================

Two lanes (48 cycles a sub-step) are also accepted. The choice follows the
cell count of the first synthesis, recorded in ``runs/``.

Size
----

The plan estimated about 27,000 cells a tile and 338,000 in all, of which
about 14,000 (at most 28,000) at the top. The built design has fewer in all.
Counts leave out taps and fill, and the top's leave out its tiles and SRAMs.

=================  ============  ===========  =======  ==========================
Level              Planned       Synthesized  Placed   Runs
=================  ============  ===========  =======  ==========================
tile               about 27,000  21,555       23,909   T6
top                about 14,000  19,089       25,643   K19
12 tiles and top   338,000       277,749      312,551
=================  ============  ===========  =======  ==========================

The first synthesis (R1) counted 21,378 cells a tile at three lanes and 16,056
at two, and the timing changes to the RTL that followed it brought the tile to
21,555. The tile stays under its estimate because of the flops. ASAP7's flops
give only QN, and the estimate counted an inverter behind each of them, about
one cell in five. Placement adds the scan-enable tree (198 buffers) and the
repair's buffers. The top comes out above its estimate but inside its limit.
Of its 25,643 placed cells, 4,486 are repair buffers, 622 hold buffers, 435
the clock tree and 560 scan cells (``make cluster-cells``).

``LANES`` = 3 is the largest value accepted. A fourth lane would need bits 60
to 79 of the microword, which has 64 bits and marks the host slot in bit 60,
and its sub-step of 96 / 4 = 24 cycles could not hold the 25 issue cycles of
the longest dependent chain. Of the two accepted values, three lanes come
nearest the estimate, so ``LANES`` stays 3.

Tile
----

The tile holds a 32-entry register file with six read and three write ports,
three lanes, two eight-segment PWL tables, the gate-event averager, the
rectifier zero-crossing detector, and the probe, load and read-back ports.
All lanes share the register file and the microword.

=======  ===================================================================
Stage    Work
=======  ===================================================================
R        two reads per lane through 32:1 multiplexers, with bypass from the
         three write ports, into the operand flops
P        pre-subtract and PWL segment select, or the add and subtract of two
         reads; the averager, detector and mode values are taken here
M1       Booth radix-4 partial products and first compression of 28 x 18
M2       final compression, carry-propagate add, rounding, saturation
A        saturating add into the lane accumulator, or pass-through
W        write-port flop; the register file is written at the end of W, and
         the same value is bypassed to reads in W
=======  ===================================================================

A dependent operation can issue in its producer's W cycle, so the lane round
trip is five cycles. The plan allows six, and the spare cycle is kept for an
extra multiplier stage should placed timing need one. The accumulator loop
closes inside A, so chains of multiply-accumulates on one lane run back to
back. The R stage must stay one cycle.

The longest dependent chain of the converter program is five operations (the
bridge voltage, the inductor-capacitor voltage, the primary voltage, the
inductor voltage and the flux update), so 5 x 5 = 25 issue cycles fit in a
32-cycle sub-step with the rest of the program packed around them.

The register file and the PWL tables have no reset and are loaded over APB
before the first start. Every register-file entry has its own clock gate,
enabled when any write port names the entry; the tables are gated too.

Every tile input is captured in a flop and every output leaves a flop, so the
tile boundary holds no logic on either side. ``scan_en`` is the exception: it
goes straight to the scan flops and the clock gates' test enables, since a
flopped enable would itself be shifted.

Top
---

=====================  ==========  ==========================================================
Unit                   Place       Content
=====================  ==========  ==========================================================
sequencer              west        microcode SRAM, program counter, start, realign and stop,
                                   issue register
op broadcast           spine       west station, one station in each half, tile input flop
curve library          west        two SRAMs (magnetizing and inductor, 32 models x 8 rows)
table loader           west        copies a model's rows into a tile over the load bus
APB bank               west        APB slave on ``pclk``, four-phase handshake, core registers
event distribution     west/spine  input register, control decode, eastward event bus
probe collection       spine/east  per-tile buffers, eastward merge, 32 x 64 FIFO
read-back              spine       westward merge into the core registers
trace stages           spine       two 257-bit stages, south half then north half
resets                 west        one synchronizer per reset and domain
=====================  ==========  ==========================================================

SRAMs, clock gates and synchronizers sit behind wrappers (``slv_sram_256x64``,
``slv_clock_gate``, ``slv_sync`` and ``slv_reset_sync``). The SRAM macro has a
typical view only, so any figure that rests on its timing is an estimate.

The event port never waits for a tile. Each tile buffers four events, enough
for the next window's edges at two edges per leg, and drops and counts any
excess, so a full tile cannot hold up a start word behind it. Events reach all
tiles through the same number of register stages as the microwords, so one
grid at the pins serves every tile.

Clocks, resets and modes
------------------------

=======  ==============  ========  ======================================
Mode     Clock           Port      Period
=======  ==============  ========  ======================================
func     ``core_clk``    ``clk``   1.25 ns
func     ``apb_clk``     ``pclk``  10 ns, asynchronous to ``core_clk``
shift    ``shift_clk``   ``clk``   10 ns
shift    ``shift_pclk``  ``pclk``  10 ns
=======  ==============  ========  ======================================

Both resets are active low and asynchronous at the pins. Each enters a
two-flop synchronizer of each domain that asserts at once and releases on the
clock, and all logic behind it resets synchronously, because the ASAP7 scan
flops have no asynchronous reset. The reset synchronizers are the only flops
with an asynchronous clear, and they are not scanned. The tile receives the
core reset already synchronized and pipelined.

The only crossings are the APB handshake (request into the core domain,
acknowledge back, both through ``slv_sync``; address and data held stable
while the request is high), the resets and, in release 1.5, the APB side's
copy of the core reset back into the core domain, also through ``slv_sync``. Scan replaces every other flop.
Chains stay within one domain: four chains run through the tiles, joined in
series at the top through a lockup latch at each tile's scan output, one chain
covers the top's core flops and one its ``pclk`` flops. ``scan_en`` drives the
test enable of every clock gate.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) a stage has 1,250 ps. Setup
uncertainty takes 35 ps, a scan flop's clock to output about 110 ps and its
setup about 40 ps, the scan multiplexer about 18 ps, and the 5% derate about
60 ps over a full stage and the clock branches. That leaves about 990 ps of
logic and wire per stage, against which the multiplier is split between M1 and
M2.

Port budgets count from the mean clock arrival at the port registers, so the
clock latency does not use them up. The port registers of one clock must lie
within the port skew that sign-off allows of their mean (on ASAP7, 5% of the
period or 30 ps), so the top tree balances them with the rest.

The inputs' minimum delay is 0 ps at that mean. An input's hold check then
needs the derates of two clock paths of about 300 ps at FF, the reference
register's and the capturing flop's, and sign-off credits back no part of the
trunk that they share: on release 1.0 the trace inputs needed 61.5 ps on
average from the reference register's launch (46 ps of derates, 26 ps of them
on the shared trunk, 8 ps of uncertainty and 7.5 ps of hold time), while the
port's own wire and buffer gave 41 ps, so each trace bit carried about three
hold buffers. The south trace stage and the event input register are
therefore clocked one tree level early, 9 to 39 ps at FF and up to 70 ps at
SS. The north trace stage stays on the tree, because the hold of its outputs
is timed flat against the tiles' registers as well and has no room for an
early launch. The hop from the early south stage to the north stage is then
the top's worst hold path at FF. The early registers are listed in the
sign-off configuration as clocked apart from the others, and their port paths
are timed against their own arrivals.

Hold at the top is repaired in two steps. Before routing, the flow repairs to
a 5 ps margin, the mean amount by which the placement and global-route
estimates read port paths better than extraction (the shift hops, 0.2 ps).
After routing, a scripted ECO on the routed database repairs against
extracted parasitics to 3 ps, which covers the gap between the flow's
extraction and sign-off's. Both trace buses keep 10 ps there, because up to
88% of a trace net's capacitance couples to its neighbours and no analysis
here models crosstalk. The top's own scan chains are stitched again after the
clock tree, one clock leaf after another, so that a shift hop sees no skew
between leaves except where the chain moves to the next leaf.

==============  =========  ==========================================================
Interface       Budget     Consequence
==============  =========  ==========================================================
event input     560 ps     690 ps left to the first flop; the event flops stand at the
                           west edge
probe output    625 ps     about 480 ps after clock to output; the output flops stand
                           in the eastern half of the spine
trace in/out    500 ps     about 600 ps to or from each trace flop, enough for the
                           90 um of a channel
APB             4 ns       on the 10 ns ``pclk``
==============  =========  ==========================================================

The tile's own ports meet flops on both sides, so its budgets split the cycle
between the top's spine wire and the tile's pin-to-flop wire; the values and
their reasons stand in the tile's constraints.

Floorplan
---------

The tile is near square. It is sized at 52% utilization from the first
synthesis' area with every flop counted at its scan flop's area (SDFHx1,
0.365 um2, against 0.292 um2 for DFFHQNx1), because the scan swap comes after
the floorplan and would otherwise lift the utilization by 6 points. At the
planned area that is about 87 um a side. Its pins sit on the edge that faces
the spine, and it routes on M1 to M5, with M1 and M2 rails, M3 to M5 straps
and supply pins on M5.

::

   north: tr_out
   +------+-+------+---+------+---+- ... -+------+
   | SRAM | | T6   | c | T7   | c |       | T11  |
   | x2   | |------+---+------+---+- ... -+------|  east:
   | seq, | |  spine: op stations, event and    |  pr_*
   | APB  | |  probe stations, trace stages     |
   | SRAM | |------+---+------+---+- ... -+------|
   |      | | T0   | c | T1   | c |       | T5   |
   +------+-+------+---+------+---+- ... -+------+
   south: tr_in

==============================  ============================================
Region                          Size
==============================  ============================================
tile                            85.806 x 85.86 um
channel between tile columns    10.04 um (at most 12), under a hard blockage
spine                           16.2 um high, 60 rows
west block                      28 um wide, full height
gap west of column 0            5.4 um
margins                         2 um at the west, east and north edges,
                                2.16 um at the south edge (row grid)
die                             602.456 x 192.08 um (115,720 um2)
==============================  ============================================

The lower row is placed R0 and the upper row MX, so both rows face the spine.
The three SRAMs stand in the west block at the die's west edge with their pins
facing east: the microcode SRAM at the south-west corner, the two curve SRAMs
stacked at the north-west corner. The west pins sit between the two SRAM
stacks. The channels hold no cells: rows under 14 um beside a macro get no
well taps, so each channel is covered by a hard placement blockage. The trace
bits cross the channels unbuffered on M5 or M7 (about 90 um, about 10 ps),
their pins sit at the channel ends, and the port buffers and both trace stages
stand in the spine rows. The east column of tiles stands at the east margin.
The probe output flops stand in the eastern half of the spine, with the probe
FIFO, which leaves the 625 ps output budget over 100 ps of slack at SS. The
top routes on M1 to M7, over the tiles on M6 and M7. M8 and M9 carry the
top's power straps, fed at a bump array whose pitch the power plan states.

The core clock enters at the west end of the spine, and the top tree runs
along it. Every tile clock pin sits at the middle of its spine edge, and the
top tree is balanced to the tiles' own insertion delay, not to their pins.

Sizes of the top's regions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first plan set a 70 um west block, a 10 um gap and a 24 um spine before
any synthesis. Release 1.0 (run K5) measured what these regions hold, with
``make cluster-cells``:

=============  ==========  ==========  ============
Region         Area um2    Cells um2   Utilization
=============  ==========  ==========  ============
west block     11,540      579         5.0%
gap            1,955       48          2.4%
spine          13,428      3,617       26.9%
=============  ==========  ==========  ============

The west block's area leaves out the SRAMs. Of the top's 4,243 um2 of cells,
the units take (registers and the logic that feeds them, in um2): probe FIFO
1,386, probe merge 1,233, core registers 308, south trace stage 177 (83 of it
hold buffers), the stations 209, north trace stage 121, read-back merge 102,
event distribution 93, sequencer 88, table loader 73, APB bank 59, port
buffers 73, clock tree 62 and scan 61. By kind, 332 um2 are repair buffers and
330 um2 hold buffers. The placed picture shows the west logic at spine height
and most of the west block empty.

The spine holds every unit but the sequencer, APB bank, table loader and core
registers, about 3,400 um2 once the hold buffers are repaired at their cause.
Its rows stop 1 um short of the tiles above and below, and it runs 565 um from
column 0 to the east edge. Its height follows from three needs:

* The cells. At the tile's own routed utilization (56%) the rows need
  3,400 / (565 x 0.56) = 10.7 um, so the spine needs 12.7 um.
* The horizontal wires. On K5 up to 761 wires crossed one vertical cut of the
  spine on M2, M4 and M6. After the pin access that the global router keeps
  on M2 and its reserve on M4 and M6, a micron of spine carries
  0.65 / 0.036 + 0.85 / 0.048 + 0.85 / 0.064 = 49 tracks, so the spine needs
  761 / 49 = 15.5 um to carry them without spilling onto M6 over the tiles.
* Local density. A 13.23 um spine (trial F2) reached 54% in its rows and up
  to 70% in 10 um bins, above the placer's 60% target.

The spine is therefore 16.2 um (60 rows), which puts its rows at about 44%.

The west block holds the three SRAMs (16.72 um wide), the rows' 5.1 um cut
beside them, and a 6.2 um column of rows for the cells that the SRAM pins
meet. Each SRAM has 139 pins on one 42 um edge, and its read, write and
address registers with their hold buffers take about 40 um2, about a sixth of
the column's rows beside it, so the pins' wires can turn north or south
between the cells. Their wires first cross the cut, which
blocks cells but not wires. The rest of the west logic (about 600 um2) stands
between the SRAM stacks, where the block's full width is free over 62 um of
height. A 34 um block (trial K7) used only 11% of its 12.2 um column. The gap
west of column 0 carries no wire north or south, since column 0 has no pins
on its west edge and the trace bus uses the inner channels, so it is only
the 5.1 um by which the rows are cut beside a macro, on the site grid.

Power
-----

The static drop budget of 3% of the 0.63 V supply is split into 1% inside the
tile and 2% at the top, because the drops of the two levels add. The top
counts 3 mW for each SRAM macro.

ECO revision
------------

Release 1.2 adds the STOP_AT register and a new ID to the signed-off top of
release 1.1 as an ECO on its routed database. The tile, the outline, the pins,
the placement and the clock tree of 1.1 stay, and the RTL, testbenches, cases
and flow scripts of 1.1 stay frozen, so that ``make`` still rebuilds the 1.1
database exactly. The change to the RTL, the testbench, the model and the cases
is a set of patches in ``eco/``, which make applies to a copy of the sources
under ``build/eco/src``.

The change in the RTL is small. The core registers gain STOP_AT (seventeen
flops, written like PROG_LEN and refused while the sequencer is busy), the
APB bank decodes 0x058 for reads and writes, the ID constant moves to
0x534C5602, and the sequencer ends a run at the last microword of the sub-step
whose number matches, through the same ``end_of_run`` term that a CTRL stop
uses. STOP_AT is static during a run, because writes are refused then, and
its compare with the 16-bit counter joins the last-word term of the
program-counter compare. On the ECO layout this path is eight cells from a
STOP_AT flop to ``running``, with 580 ps of setup slack at SS.

The ECO runs in these steps (``make eco-final``):

1. The patched RTL is synthesized with the release's script and settings.
   This netlist is the ECO's reference (``files.synth``).
2. Both syntheses are compared register by register, with registers paired by
   name. The comparison lists the registers whose next state differs. It
   cannot pair the new registers, so it ends without a verdict and leaves out
   every point whose logic reads one of them; those registers are found from
   the new netlist's structure and count as changed too. The new netlist then
   gives the fan-in cone of every changed and every new register, back to
   registers, macros and ports. The sign-off equivalence of the ECO layout with
   the new synthesis is what proves that nothing was missed.
3. In the routed database of 1.1, each changed register's data pin is taken
   off its old cone and joined to a copy of its new cone, whose inputs join
   the existing nets (past the port buffers for ports). Gates of the old cones
   that then drive nothing are removed, with the repair and hold buffers on
   their nets. Registers keep their names; new cells and nets take the prefix
   ``eco``.
4. New flops are the scan twins of the synthesized flops. Each is clocked from
   the nearest leaf buffer of the core tree that has fewer than 20 sinks (the
   tree builder's cluster size), and joins chain 4 directly in front of the
   nearest flop on that leaf whose chain predecessor hangs on the same leaf,
   so that both of its shift hops stay on one leaf. No ``pclk`` flop is added,
   so chain 5 is unchanged.
5. Fillers are taken out, every start cell is locked, and the new cells are
   legalized into free sites near the pins that they meet. The fill stage puts
   the fillers back by site, so a gap that no new cell took gets the same
   fillers under the same names.
6. Every net that gained or lost a pin is routed again incrementally; the
   other wires stay. The release's hold ECO then runs on the result with its
   own margins (3 ps, 6 ps at the SRAM inputs, 10 ps on the trace buses), and
   fill, extraction and the GDS follow as in the release.

The sign-off configuration ``slv_cluster_eco`` holds the ECO to the frozen
start: pins, pin order, outline, placement and clock tree must match 1.1,
except for the removed gates and the new clock sinks, which it lists. Its own
goals are no start cell moved, at most twice the new cones' cells added, and
the die area of 1.1. Its equivalence check compares the ECO layout's netlist
with the resynthesized patched RTL register by register, and its RTL check
compares it with the patched RTL.

On its recording run (E2) the ECO added 465 cells, removed 191, moved and
resized none, and routed 1,109 nets again; setup at SS stayed at +154.4 ps
and hold at FF at +3.0 ps. The run record Functional ECO of release 1.2 gives
the figures before and after.

900 MHz grade
-------------

Release 1.3 is a speed grade of release 1.2: the same function (the frozen
tile, and the top with the patches in ``eco/``, ID 0x534C5602), closed at
900 MHz (1,111 ps) at both levels within the outlines, the Vt limit and the IR
shares of release 1.1. The core clock's period is the only requirement that
changes. The outside port delays stay in nanoseconds, so the block's own share
of each port's cycle shrinks by the whole 139 ps, and each SRAM counts 3.4 mW
(3 mW at 800 MHz, scaled). The ID does not tell the grades apart.

The grade has constraints, flow settings, build folders and sign-off
configurations of its own (``constraints/*_900*.sdc``, ``flow/tile_900``,
``flow/cluster_900``, ``build/tile_900``, ``build/cluster_900``,
``slv_tile_900`` and ``slv_cluster_900``). Its constraints are those of
800 MHz with the grade's period: the tile keeps 36% of the cycle for its own
side of each port (400 ps) and leaves the top 711 ps, and the two
``set_max_delay`` bounds of the top stay at one core period. The top is built
from synthesis on the grade's tile views, not as an ECO. ``make
grade-TARGET`` runs any stage or check of the Makefile for the grade.

Budget
~~~~~~

At SS a stage now has 1,111 ps. Uncertainty takes 35 ps, a scan flop's clock
to output 105 to 130 ps, its setup about 40 ps and the derates about 50 ps,
which leaves about 870 ps of logic and wire (990 ps at 800 MHz).

The routed tile and ECO top of release 1.2 were timed unchanged at 1,111 ps in
both modes at SS, TT and FF, alone and flat (``make budget-900``, run B1),
with every endpoint sorted by the class of its worst path. Nothing fails at
TT or FF, in the shift mode, or anywhere at 1,250 ps. Every core-clock class
loses exactly 139 ps; the tile's ports lose 50 ps, because their budget is a
share of the cycle. Hold does not depend on the period. The classes that fail
setup at SS:

=====================  ========  ======  =====  ==============================================
Class                  Slack ps  Ends    Needs  Worst path at 1,111 ps
=====================  ========  ======  =====  ==============================================
tile P                 -82.0     214     92     PWL row value to the multiplicand: a carry
                                                chain of eleven FAx1, 17 of 22 cells RVT, 21
                                                at x1; launch 32 ps after capture net of CRPR
tile M2                -70.2     84      80     partial-product adder into ``a_product``:
                                                FAx1 LVT with SLVT inverters, 10 ps of skew
tile zero-crossing     -69.6     35      80     divider step, FAx1 and MAJx2 in SLVT and LVT,
                                                ending in three RVT cells
tile A                 -52.9     39      63     saturating add, 30 of 41 cells SLVT, ending in
                                                an RVT AOI21x1 and OA22x2
tile entry monitors    -42.7     69      53     ``run`` decode, 17 cells nearly all RVT
tile averager          -38.7     5       49     event buffer read to the bridge voltage, 16 of
                                                25 cells RVT
tile load port         -4.6      1       15     the same ``run`` decode as the monitors
top probe output       -32.5     31      43     probe FIFO output register to ``pr_data``
                       (flat                    (SDFHx1 and four RVT inverters and buffers);
                       -15.5)                   the register's clock arrives 91 ps after the
                                                mean, late derate included
top probe input        +21.1     (flat   38     ``pr_ready`` through nine cells (321 ps) into
                       (flat     3)             the same FIFO output registers
                       -7.0)
=====================  ========  ======  =====  ==============================================

"Needs" is the deficit plus 10 ps: a tile is read 4 to 6 ps worse flat than
alone, and the flow's estimates after routing stray by a few more. The top's
slacks are those of the top on the tile's timing views, as sign-off times it.
The project's flat check reads the port budgets from the mean arrival of every
register of the clock, the tiles' included, which lies 17 to 28 ps later: port
outputs read that much better flat and port inputs that much worse. So the
probe input, which passes in the top's own view, fails flat at -7.0 ps, and the
top's port inputs need 28 ps of margin in the top's view. Every other class
meets 1,111 ps unchanged. The thinnest are the tile's register-file read
(+19.1 ps), its outputs (+55.6 ps) and, at the top, the event input (+54.5 ps,
+26.4 ps flat; the path from the pin to its register at the west edge takes
286 ps of its 516), the operation broadcast along the spine (+77.2 ps) and the
paths between top and tile (+88.5 ps). The trace bus keeps over 230 ps each way
in both views, the SRAM paths 294 ps, and the reset and APB crossing bounds 380
and 856 ps.

Closing the grade
~~~~~~~~~~~~~~~~~

Every failing class is a ripple-carry or decode chain of x1 cells, most of
them RVT, so the grade is closed by Vt and sizing on those chains, not by
structure. A FAx1 loses about 25% of its delay from RVT to LVT and about 20%
more to SLVT: the eleven RVT adders of P (about 620 ps) give back about 150 ps
in LVT, and the twelve LVT adders of M2 (about 420 ps) about 80 ps in SLVT. The tile is
synthesized again at 1,111 ps (a trial gave 22,069 cells from 21,555 and 8.1%
SLVT from 6.7%), and the flow's repair after the clock tree works to its 40 ps
setup margin with all three flavours, so the cells on these chains change and
the rest keep theirs. M2 and A also lose 10 to 30 ps to the tile's clock skew.
If a class is still short after repair, its worst paths' launch and capture
arrivals are read from the routed tile, and only a report that shows the
skew at fault justifies a bound on the tree's skew or a useful-skew buffer.

At the top, the probe output path has 451 ps from its register's clock to
the pin (1,111 less 625 and 35 of uncertainty), and the same FIFO output
registers capture ``pr_ready``, whose budget is 625 ps too. Both sides of these
registers are short together: for bit 17, ``pr_ready`` to the register has
+21.1 ps and the register to the pin -26.2 ps, so moving the registers' clock
cannot help, and the cure is the speed of the cells on both sides. The flow's
repair at 1,111 ps swaps and sizes the five cells of the output path (about
80 ps) and the nine of the input path. The grade's top repairs to a setup
margin of 30 ps, which covers the 28 ps by which the flat check reads port
inputs worse. The FIFO's output registers stand 72 to 220 um west of the
east pins (x from 382 to 530 um on the ECO layout), so the output path carries
four repeater stages. A placement region nearer the pins would shorten it, but
it lengthens the FIFO's read path into the same registers, which has only
+35.7 ps at 1,111 ps, so it is the second cure, if repair falls short.

Every cure of the grade stands in the grade's own settings
(``flow/tile_900/config.mk``, ``flow/cluster_900/config.mk``) or in its own
variables, never in a file that the flows of 1.1 and 1.2 read, so that their
routed DEFs stay byte for byte those of T6, K19 and E2. The release run checks
them against ``runs/routed_defs.sha256``.

Vt, hold and power
~~~~~~~~~~~~~~~~~~

SLVT may take at most 25% of the cells at each level. Release 1.2 has 4.1% in
the tile and 0.1% at the top. The grade's tile starts from the 8.1% of its
synthesis; the failing classes hold about 450 endpoints, whose chains are a
few thousand cells at most, so the tile is planned at no more than 18% and the
top at no more than 2%. The cell-mix check counts the logic cells of each
routed level (fill and taps aside) and fails above 25%.

Faster cells shorten hold paths too. Hold at FF is met in every class at
1,111 ps unchanged, and thinnest at the top's trace stages (4.2 ps), scan
chain (4.5 ps), APB inputs (5.6 ps) and SRAM inputs (7.3 ps). The tile's flow repairs hold to
10 ps, and the top's hold ECO keeps its margins of 3, 6 and 10 ps; the grade's
recording run measures again how far sign-off's hold lies below the flow's, and
the margins follow from that.

Dynamic power scales with the clock, so the workload at 1,111 ps takes about
12.5% more than release 1.2's 87.0 mW, and the added LVT and SLVT cells add
leakage. The static drop scales with the current: the top's 0.92% (VDD) and
0.99% (VSS) of release 1.2 become about 1.05% and 1.13% of its 2% share, and
the worst tile with its own drop about 1.38% and 1.35% of the 3%. The grade's
sign-off measures both on its own workload, which runs the clock at 1,111 ps.

The outlines of release 1.1 stay: the tile 85.806 x 85.860 um, the top
602.456 x 192.08 um with its west block, spine and channels. The tile's outline
is not sized again from the grade's synthesis, which would make it 7,544 um2
against the 7,400 um2 limit and move the top's floorplan. The grade's 22,069
synthesized cells then start at 52.7% utilization, against 52% for 1.1. No
class needs area, since every failing path is a chain of cells whose wires are
under 2 ps.

Result
~~~~~~

The first layout of each level met every target (runs GT2 and GK1, run
record 900 MHz grade of release 1.3), so none of the second cures was
needed. Synthesis at 1,111 ps rebuilt the P stage's add with three full
adders and a majority cell in place of a chain of eleven, and repair did the
rest with Vt and sizing. The tile signs off at +55.0 ps of setup and +11.8 ps
of hold with 4.6% SLVT, and the top at +78.7 ps and +3.1 ps with 5.5% SLVT,
above the planned 2%, because the 30 ps repair margin took every path under
it. Flat across both levels the grade has +45.0 ps of setup and +3.8 ps of
hold. The workload takes 98.6 mW at TT (87.0 mW in 1.2), and the static drop
of both levels at the worst tile is 1.39% on VDD and 1.40% on VSS.

Since release 1.4 the flat check counts the port budgets from the top's own
registers, as sign-off does, and reads ``pr_ready`` at +83.2 ps on this
layout (+61.2 ps before). The 30 ps margin therefore covers nothing that the
check still sees; the released layout keeps it, and a later grade layout can
drop it.

Second ECO revision
-------------------

Release 1.4 makes a minimum program length a rule of the interface and holds
it at the APB registers. It is a functional ECO on the routed tops of both grades,
the 800 MHz top of release 1.2 (run E2) and the 900 MHz top of release 1.3
(run GK1). The tiles stay exactly as released at both grades. The RTL change
is ``eco/03_rtl.patch`` over those of release 1.2: a write of PROG_LEN whose
``[7:0]`` is below 10 completes with ``apb_pslverr`` and leaves the register
as it was, and the ID moves to 0x534C5603. The new term joins the refusal
that already covers a write while the sequencer runs, so the ECO changes the
cones of ``prog_last``, ``response_error`` and the ID read, and adds no flop.

Program length
~~~~~~~~~~~~~~

A sub-step of a program of ``L`` microwords lasts ``L`` cycles, so the next
window close comes ``L`` cycles after the one at the end of ``c0``. Several
units finish the work of a sub-step in the cycles after its window close or
its W boundary (``c0 + 5``), and each needs the next sub-step to begin late
enough. Release 1.2 was simulated at every program length from 1 to 16
microwords, and at 32, with both probe slots of every tile, the detector and
gate events active, a host write, a realign and each kind of stop (run
record Short programs in release 1.2). The table gives what each unit needs.

=====================================  ===========================================================  =========
Unit                                   Work after the window close or boundary                      Needs
=====================================  ===========================================================  =========
core registers, HOST_STEP              releases 1.2 to 1.4 take the host slot's sub-step when the   L >= 11
                                       tile's answer returns, so a slot issued within 10 cycles
                                       after the performing one replaces it; release 1.5 marks
                                       the performing slot and needs no minimum
detector                               six-step division after the boundary, restarted by a mode    L >= 6
                                       change at the next boundary
tile probe port, sub-step field        number loaded at the window close, sent at ``c0 + 5``        L >= 5
sequencer, stop and realign words      seen 2 cycles after handover, acting on the sub-step being   L >= 5
                                       fetched; a word handed over at ``P(n)`` acts on ``n``
window grid                            the interval in which an event is always counted,            L >= 8
                                       ``[P(n), P(n+1) - 8]``, must not be empty
tile probe port, second word           one free cycle after a boundary                              L >= 2
averager, entry monitors, load port    no work after the close that depends on L                    any
refresh, STOP_AT, CTRL stop
=====================================  ===========================================================  =========

HOST_STEP sets the minimum: 11 microwords, PROG_LEN 10. Release 1.2 broke
the probe order and the stop and realign words at 1 to 4 microwords, the
crossing fraction at 1 to 5, and HOST_STEP at 1 to 10 (off by
``floor(10 / L)`` sub-steps: 10, 5, 3, 2, 2 and then 1), and kept every
promise from 11 microwords on. Release 1.3 has the same RTL and behaves
alike. Release 1.1 lacks STOP_AT and was simulated at 1 and 32 microwords
only, with the same failures at 1 and none at 32; its other units are those
of 1.2. The
probe words that left out of order and repeated at one microword had both
suspected causes: the tile reloads the sub-step number at each window close,
five cycles before the boundary that sends it, and its probe port replaces a
pending second word when boundaries come in consecutive cycles. Neither sets
the minimum. The averager, the spine's order and PR_DROP, STOP_AT, CTRL stop
and the load port's refresh held at every length.

No converter program comes near the minimum: on the tile's five-cycle round
trip, the longest dependent chain of five operations already takes 25
cycles. Below 24 cycles, with all 24 probe slots enabled, the probe port
drops and counts words as the interface allows.

The same runs read the 16-bit counter's wrap, with the counter forced to
65,530 during a run. SUBSTEP, HOST_STEP and the probe words' field wrap to 0
and the run goes on. The averager of releases 1.1 to 1.4 takes ``v`` as 0 in
every sub-step numbered 0, so the sub-step after a wrap loses window
65,535's bridge voltage; release 1.5 takes 0 only at a run's first window
close.

Release 1.5 keeps the minimum of 11 microwords as the interface states it,
though its HOST_STEP no longer sets it: the unit that needs most after it is
the window grid, at 8.

The ECO at both grades
~~~~~~~~~~~~~~~~~~~~~~

The ECO runs the steps of release 1.2 (``make eco2-final``,
``make grade-eco2-final``) on a start of its own: the final database of E2 at
800 MHz, and that of GK1 at 900 MHz. The reference for the comparison is the
netlist that each start was built from, the ECO revision's synthesis for E2
and the grade's for GK1. New cells and nets take the prefix ``eco2``, so they
never meet the names of release 1.2's ECO. The sign-off configurations
``slv_cluster_eco2`` and ``slv_cluster_900_eco2`` hold each layout to its
start in the same way, with goals of their own, and take their grade's tile
views and tile report. Releases 1.2 and 1.3 still build from exactly
``eco/01_rtl.patch`` and ``eco/02_bench.patch``.

Third ECO revision
------------------

Release 1.5 mends five faults of release 1.4 against the interface, two in
the tile and three in the top, in one revision laid out once at each grade.
The RTL change is ``eco/05_rtl.patch`` over the patches of release 1.4, and
the ID moves to 0x534C5604. Releases 1.1 to 1.4 still build from exactly
their own patches.

In the tile, the event buffer keeps its four slots in order of arrival and
closes up when an entry leaves. Each cycle it hands the averager its oldest
entry that is not for the next window, so the next window's edges wait
without holding back the current window's edges behind them, and a push
into a full buffer is taken in a cycle that pops. The buffer's ring pointers
go, and the count stays, so the tile gains no register. The choice of head
now lies on the path to the bridge voltage, so the window close adds the
head event's share to the difference of the two high times last: the
head's remaining time meets one adder on that path instead of two. The bridge voltage is 0 only at a run's first window
close, which the tile already marks as ``armed``.

In the top, the probe FIFO's reset comes from the spine two register stages
after the synchronizer that gates ``pr_valid``, so a core reset shorter than
a cycle could release the port before it had cleared the output word. A
two-stage copy of that synchronizer beside the port now holds ``pr_valid``
low until then. Gating the port with the pipelined reset itself would have
put the reset's wire from the middle of the spine on the port's path. The APB bank
and the core registers each see the other domain's reset copy only through a
two-flop synchronizer without clear (``u_apb_bank.u_core_live_sync`` on
``pclk``, ``u_core_regs.u_apb_live_sync`` on ``clk``), and the core also
takes back the bank's copy of the core reset
(``u_core_regs.u_bank_core_live_sync``). After a core reset ``busy`` stays
high until the bank has seen that reset, so a request raised in the cycles
before is never performed. The asynchronous copies drive resets, and one
gate at the port: ``apb_pslverr`` is high in the response cycle of a
core-register transfer while either copy of the core reset is low, and
``apb_prdata`` keeps the core's answer. The core's response registers keep
their value through a core reset, since an acknowledge sent before it may
still be on its way. For HOST_STEP, ``slot_open`` marks the first host slot
after the access's load-bus word leaves, and only that slot's sub-step is
kept.

The ECO at both levels
~~~~~~~~~~~~~~~~~~~~~~

The tile's ECO (``make tile-eco3-final``, ``make grade-tile-eco3-final``)
runs the steps of the top's ECOs on the final database of the routed tile of
each grade (T6 at 800 MHz, GT2 at 900 MHz). The patched tile goes through the
tile's own synthesis and is compared with the frozen tile's synthesis. The
changed registers' cones replace the old ones, and a register that the new
netlist no longer has leaves its scan chain, which closes over it. The new
cones come straight from synthesis, sized for no wire, so their cells, and
only theirs, are then repaired for setup with the tile flow's 40 ps margin,
and the result for hold at ends that miss it. The new tile's abstract must
equal the frozen tile's byte for byte, so the top keeps its floorplan and
wires.

The top's ECO (``make eco3-final``, ``make grade-eco3-final``) starts from
the second revision's routed top of its grade (X1, GX1) and reads the new
tile's views and GDS. Besides registers, it moves the new cones of the
outputs whose function changed (``apb_pslverr``, ``pr_valid``) in front of
their port buffers. New cells and nets take the prefix ``eco3`` at both
levels.

The changed registers and outputs, and the removed registers, of each of the
four layouts are an input of the build, committed in ``eco/cone_sets``,
since the comparison of two syntheses names a slightly different set from
one run to the next, and the cones and the layout would follow it. ``make
tile-eco3-cone-set``, ``grade-tile-eco3-cone-set``, ``eco3-cone-set`` and
``grade-eco3-cone-set`` write a set anew: the comparison's set, grown by each
register that a proof of the frozen netlist with the cones moved in finds
differing, until that proof passes. Every build proves its committed set in
the same way before layout, and stops if the proof fails, if the set leaves
out a register that reads a new or removed one, or if it leaves out a
removed register. Each new flop is clocked from the leaf of its clock that
has a sink nearest to it, among the leaves smaller than the largest leaf of
that clock, so that the leaf gains the least wire. The earlier revisions
chose the leaf whose buffer was nearest among leaves under 20 sinks; the
tree builder's leaves hold 25 to 30, so that rule passed over every leaf
near the new synchronizers and hung five of them on a buffer 100 um away. The sign-off configurations ``slv_tile_eco3``, ``slv_tile_900_eco3``,
``slv_cluster_eco3`` and ``slv_cluster_900_eco3`` hold each layout to its
start with a ``[frozen]`` table and goals of their own.

Verification
------------

The tile testbench and the cluster testbench are written from the interface
document and compare against the model's cases in ``tests/cases``. The tile
bench finds the smallest issue distance at which a dependent operation sees
its producer's result and prints it as ``round_trip_cycles``. The cluster
bench's workload run holds the sequencer running for about 200 sub-steps,
prints ``substep_cycles`` and gives the activity for power. The project's own
scripts cover the scan shift through every chain, a four-state reset check,
flat timing across the two levels, the tile's round-trip timing report, and
the floorplan targets.
