Mapusar-SLV interface
=====================

This page states what is seen at the ports and registers of ``slv_cluster`` and
``slv_tile``. The testbenches and the reference model are written from it. Every
cycle count is in ``core_clk`` cycles unless it names ``pclk``.

Numbers
-------

========================  =================================================================
Quantity                  Format
========================  =================================================================
state value               signed 28 bit, 22 fraction bits (Q6.22)
coefficient               signed 18 bit, 16 fraction bits (Q2.16), the low 18 bits of an entry
PWL offset                signed 18 bit, 12 fraction bits (Q6.12), used as ``offset << 10``
edge time                 6 bit, in 1/64 of a sub-step
========================  =================================================================

``rnd(a*k)`` is the 46-bit product of a state and a coefficient, divided by
2\ :sup:`16` with rounding to nearest and ties to even, then saturated to the
28-bit range [-2\ :sup:`27`, 2\ :sup:`27`-1]. ``sat(x)`` saturates any sum or
difference to the same range. Every add, subtract and accumulate saturates.

Cluster ports
-------------

=================  =====  =====  ==============================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==============================================================
``clk``            in     1      core clock, 800 MHz (900 MHz in the grade of release 1.3)
``rst_n``          in     1      core reset, active low, asynchronous at the pin
``pclk``           in     1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in     1      APB reset, active low, asynchronous at the pin
``ev_valid``       in     1      gate-event word valid
``ev_ready``       out    1      gate-event word accepted when both are high
``ev_data``        in     32     gate-event or control word
``apb_psel``       in     1      APB select
``apb_penable``    in     1      APB enable
``apb_pwrite``     in     1      APB write
``apb_paddr``      in     12     APB byte address
``apb_pwdata``     in     32     APB write data
``apb_prdata``     out    32     APB read data
``apb_pready``     out    1      APB ready
``apb_pslverr``    out    1      APB error
``pr_valid``       out    1      probe word valid
``pr_ready``       in     1      probe word taken when both are high
``pr_data``        out    64     probe word
``tr_in_valid``    in     1      trace word valid
``tr_in_data``     in     256    trace word
``tr_out_valid``   out    1      trace word valid, two cycles after it entered
``tr_out_data``    out    256    trace word
``scan_en``        in     1      scan shift enable
``scan_in``        in     6      scan chain inputs
``scan_out``       out    6      scan chain outputs
=================  =====  =====  ==============================================================

The APB ports are timed on ``pclk``; every other port except the resets is
timed on ``clk``. The scan outputs are tied low in the RTL and driven by the
chains that are stitched after placement.

Tile ports
----------

All tile ports face the spine. Every input is captured in a flop and every
output leaves a flop, except ``scan_en``, which goes straight to the scan
flops and the clock gates' test enables.

=================  =====  ==========  ==========================================================
Port               Dir    Width       Meaning
=================  =====  ==========  ==========================================================
``clk``            in     1           core clock
``rst_n``          in     1           core reset, already synchronized, active low, synchronous
``op_lane``        in     20*LANES    lane fields of the current microword
``op_host``        in     1           this microword is the host slot
``op_step``        in     1           this microword is the first of a sub-step
``op_run``         in     1           the sequencer runs
``op_substep``     in     16          number of the sub-step that this microword belongs to
``evt_valid``      in     1           an event word for this tile
``evt_data``       in     32          the event word as received at ``ev_data``
``prb_valid``      out    1           probe word valid
``prb_data``       out    64          probe word
``ld_valid``       in     1           load-bus word valid
``ld_tile``        in     4           addressed tile (15: every tile, for table rows and configuration)
``ld_kind``        in     3           kind of load-bus word
``ld_addr``        in     5           entry, row or item
``ld_data``        in     64          data
``ld_id``          in     4           this tile's number, tied at the top
``rb_valid``       out    1           read-back word valid
``rb_data``        out    32          read-back word
``scan_en``        in     1           scan shift enable
``scan_in``        in     4           scan chain inputs
``scan_out``       out    4           scan chain outputs
=================  =====  ==========  ==========================================================

A ``prb_valid`` word is never stalled. The spine buffers it.

Microword
---------

The microcode SRAM holds one 64-bit microword per row. Lane ``l`` takes bits
``[20*l+19 : 20*l]``. Bit 60 marks the host slot. Bits 63 to 61, and the fields
of lanes above ``LANES``, are ignored.

A program may place its host slots anywhere, at any spacing. HOST_STEP
records the sub-step of the slot that performed the access.

=======  ======  ===============================================
Bits     Field   Meaning
=======  ======  ===============================================
3:0      opc     opcode
8:4      a       first read address
13:9     b       second read address; its low 18 bits are ``k``
18:14    d       destination entry
19       we      write the result to ``d``
=======  ======  ===============================================

Operations
~~~~~~~~~~

``acc`` is the lane's accumulator. ``a`` and ``b`` are the 28-bit reads and
``k`` is the low 18 bits of ``b`` as a coefficient. ``v`` is the bridge voltage
of the gate-event averager, ``z`` the crossing fraction and ``m`` the
conduction mode as a coefficient (+1.0, -1.0 or 0). ``blk`` is true while the
mode is blocking.

======  ======  ==========================================================
Code    Name    Result in ``acc``
======  ======  ==========================================================
0       HOLD    ``acc`` unchanged
1       MUL     ``rnd(a*k)``
2       MAC     ``sat(acc + rnd(a*k))``
3       ADD     ``sat(a + b)``
4       SUB     ``sat(a - b)``
5       MOV     ``a``
6       PWLM    PWL evaluation of ``a`` on the magnetizing table
7       PWLI    PWL evaluation of ``a`` on the inductor table
8       MULV    ``rnd(v*k)``
9       MACV    ``sat(acc + rnd(v*k))``
10      MULS    ``rnd(a*m)``, that is ``a``, ``sat(-a)`` or 0
11      MACS    ``sat(acc + rnd(a*m))``
12      MOVZ    ``z``
13      DZON    ``sat(a - b)`` if ``a > b``, ``sat(a + b)`` if ``a < -b``, else 0
14      MACB    ``sat(acc + rnd(a*k))`` while blocking, else ``acc``
15      HOLD    as code 0
======  ======  ==========================================================

The write enable works the same way for every code, so HOLD with ``we`` set
stores the accumulator.

PWL evaluation of ``x`` on a table of eight rows ``(bp, slope, offset)``: the
segment ``s`` is the highest ``i`` with ``x >= bp[i]``, or 0 if there is none.
The result is ``sat((offset[s] << 10) + rnd(sat(x - bp[s]) * slope[s]))``. The
breakpoints are meant to rise, but the rule holds for any contents. A table row
is 64 bits: ``bp`` in 63:36, ``slope`` in 35:18 and ``offset`` in 17:0.

Lane timing
~~~~~~~~~~~

Each lane runs the stages R, P, M1, M2, A and W. A microword that is in R in
cycle ``c`` reads its operands in ``c``, holds its result in ``acc`` at the
end of ``c+4`` and writes the register file at the end of ``c+5``. A read in
cycle ``c+5`` already sees that write (bypass), so a dependent operation can
issue five cycles after its producer. A read four cycles after sees the old
value. The accumulator is updated in A, so operations in back-to-back
cycles on one lane chain through it without waiting.

``v``, ``z`` and ``m`` are taken in the P cycle of the operation, one cycle
after R.

When several write ports name one entry in one cycle, the highest lane wins,
both in the register file and in the bypass, and the sticky collision bit of
the tile status is set. The host write counts as lane 0.

The register file and the PWL tables have no reset. They must be loaded
before the first start.

Sub-step boundaries in a tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A microword presented on the ``op_*`` pins in cycle ``p`` is in R in cycle
``p+1``. Let ``c0`` be the cycle in which the first microword of sub-step
``n`` (the one with ``op_step`` set) is in R.

* The averager closes window ``n-1`` at the end of ``c0``. Every operation of
  sub-step ``n`` takes ``v`` of window ``n-1`` (``v`` is 0 in sub-step 0).
* The W boundary is ``c0 + 5``, when that microword is in W. Writes up to the
  end of ``c0 + 4`` belong to sub-step ``n-1``.
* At the end of ``c0 + 5`` the probe port takes the probe values of sub-step
  ``n-1``, and the zero-crossing detector decides the mode. Operations in P
  from ``c0 + 6`` on, that is microword 5 and later, see the new mode.
* The crossing fraction ``z`` changes at the end of ``c0 + 11``, after a
  six-step division. Microword 11 and later see it.

The first W boundary after ``op_run`` rises belongs to no finished sub-step:
it sends no probe words and leaves the detector alone. The last sub-step
before a stop therefore sends no probe words.

A program must therefore keep its mode-dependent operations at microword 5 or
later, and its MOVZ at microword 11 or later, if it wants the values of the
sub-step just finished.

Tile event timing
~~~~~~~~~~~~~~~~~

An event presented on the ``evt_*`` pins in cycle ``p`` is judged in cycle
``p+1`` against the tile's current window, which becomes ``n`` at the end of
``c0`` of sub-step ``n``. An event for the current window, or for the next,
enters the four-entry buffer; any other is dropped and counted, as is one that
finds the buffer full. Events for the next window wait in the buffer until
the window closes, and the events behind them pass them. Each cycle the
buffer hands the averager its oldest event that is not for the next window:
one for the current window is applied, and one whose window has passed is
dropped and counted. So an event for window ``n`` presented no later than
four cycles before the ``op_step`` pin cycle of sub-step ``n+1``, with no
other event for window ``n`` waiting, is always counted, whatever the buffer
holds for window ``n+1``.

Gate events
-----------

============  ===================================================
Bits          Field
============  ===================================================
31:28         tile (0 to 11; 15 for a control word)
27            leg (0: leg A, 1: leg B)
26            level of the leg after the edge
25:20         edge time in 1/64 of a sub-step
19:18         window number modulo 4
17:0          zero
============  ===================================================

``ev_ready`` is high whenever the core domain is out of reset. The port never
waits for a tile. Words for tiles 12 to 14, and unknown control commands, are
dropped and counted in ``EV_DROP``.

Window grid
~~~~~~~~~~~

The cluster presents the first microword of sub-step ``n`` on the tiles'
``op_*`` pins in cycle ``P(n) + D - 1``, where ``D`` is the latency from the
``ev_*`` pins to the tiles' ``evt_*`` pins, so the tile's own window rule
gives the grid below at the cluster pins.

A start word handed over in cycle ``t`` sets the grid origin ``G = t + 64``.
Window ``n`` spans pin cycles ``[P(n), P(n+1))`` with ``P(n) = G + L*n``,
where ``L`` is the program length. Sub-step ``n+1`` takes the bridge voltage
of window ``n``. Only the first sub-step of a run takes 0.

* An event for window ``n`` handed over in ``[P(n), P(n+1) - 8]`` is always
  counted in window ``n``.
* An event for window ``n+1`` handed over during window ``n`` is held in the
  tile's buffer and counted in window ``n+1``.
* An event for any other window is dropped and counted in the tile's drop
  count. So is an event that finds the buffer full.
* An event for window ``n`` handed over in the last 7 cycles of window ``n``
  may be counted or dropped, depending on the traffic before it.

Each leg may have at most two edges in a window, and a leg's edges must be
sent in time order. The two legs are independent, so one leg's edge for
window ``n+1`` may come before the other leg's last edge for window ``n``.
The buffer holds four events, so it can always hold the next window's edges.

Averager
~~~~~~~~

For each leg the tile keeps its level and a high time ``H`` from 0 to 64. At
the start of a window ``H`` is 64 if the leg is high and 0 if low. An event
whose level differs from the leg's level adds ``64 - t`` to ``H`` for a rising
edge and subtracts it for a falling one, and sets the level. An event with
the leg's own level changes nothing. At the window's end,
``v = (H_A - H_B) << 16``, a value from -1.0 to +1.0.
Edges of a leg sent out of time order leave ``v`` undefined.

While the sequencer is stopped, every event for a tile sets its leg's level at
once, nothing is buffered, and the buffers are empty. While a start is
pending, an event handed over up to ``G - 2`` does the same, whatever its
window. The source sends none in cycle ``G - 1``, because the tiles would
judge it against their old window.

Control words
~~~~~~~~~~~~~

Bits 27:24 of a control word hold the command.

=======  =========  ==============================================================
Code     Command    Effect
=======  =========  ==============================================================
0        start      Sub-step 0 begins at grid origin ``t + 64``. The sub-step
                    counter and every tile's window return to 0. Ignored and
                    counted in ``EV_DROP`` while running or while a start is
                    pending.
1        realign    The running sub-step finishes, the sequencer idles, and the
                    next sub-step begins at the new grid point ``t + 320``. The
                    sub-step and window numbers go on counting. Ignored and
                    counted while stopped. ``op_run`` stays high through the
                    gap, so the first W boundary after it sends the probe
                    words of the sub-step before the gap and updates the
                    detector.
2        stop       The running sub-step finishes and the sequencer stops. No
                    effect while stopped, and not counted.
=======  =========  ==============================================================

The sequencer sees a control word two cycles after its handover, and the
fetch of sub-step ``n`` ends three cycles before ``P(n+1)``. So a realign or
stop word handed over in ``[P(n), P(n+1) - 5]`` acts on sub-step ``n``, and
one handed over in the last four cycles of window ``n`` acts on sub-step
``n+1``, at every program length. So a control word handed over in the last
four cycles of a run's last sub-step acts as one while stopped (a start starts
a run, a realign is counted). A stop or realign word handed over in the last
four cycles before the grid point of a pending start or of a realign gap acts
on the sub-step that begins there. When a stop and a realign act on the same
sub-step, the stop wins and the realign is not counted.

320 cycles is longer than the longest program (256 microwords) and the
pipeline drain, so no sub-step is ever cut short. The window that is open when
a realign takes effect lasts until the new grid point, and the event source
sends no edge in the gap past its nominal end.

From the cycle in which a start word is handed over, the cluster counts as
busy: SRAM row commits and reads, table loads and configuration loads complete
with ``apb_pslverr`` and no effect. The holding registers (SRAM_ADDR,
SRAM_WLO, TILE_ADDR) can be written at any time. The event source sends no
event for window 0 before the grid origin ``G``. A load or SRAM access that is
already under way then completes before sub-step 0 begins, because none takes
more than 40 cycles.

Probes
------

=========  ==========================
Bits       Field
=========  ==========================
63:60      tile
59         slot (0 or 1)
58:44      zero
43:28      sub-step number
27:0       value
=========  ==========================

Each tile has two probe slots, each with an entry address and an enable. The
value of a slot is the last value written to its entry through any write port
(0 after reset). At each W boundary the tile sends one word for each enabled
slot, slot 0 first, carrying the number of the sub-step just finished. Words
of one tile leave in slot and sub-step order; the order between tiles is free.
The spine merges the words into a 32-entry output FIFO. A word that finds the
FIFO full is dropped and counted in ``PR_DROP``, and the solver never waits.
``pr_valid`` is low while the core domain is in reset.

Zero-crossing detector
----------------------

The detector watches two entries, the current term ``i`` (configuration
``zi``) and the diode voltage term ``u`` (configuration ``zv``), with the
values last written to them, as the probes do. At each W boundary, with
``i``, ``u`` their values now and ``i'``, ``u'`` those at the last boundary:

===============  ======================================  =================  =============================
Mode             Condition                               New mode           Fraction
===============  ======================================  =================  =============================
positive         ``i <= 0``                              blocking           ``|i'| / (|i'| + |i|)``
negative         ``i >= 0``                              blocking           ``|i'| / (|i'| + |i|)``
blocking         ``u > 0``                               positive           ``|u'| / (|u'| + |u|)``
blocking         ``u < 0``                               negative           ``|u'| / (|u'| + |u|)``
===============  ======================================  =================  =============================

Otherwise the mode and the fraction stay as they are. The history ``i'``,
``u'`` follows every counted boundary, also while the detector is disabled;
only the mode change needs the enable. A status clear of the mode also
cancels a division under way and keeps the last fraction. The fraction is the
6-bit quotient of a restoring division, truncated, in 1/64, so ``z`` is the
quotient ``<< 16``. A zero divisor gives 0, and a quotient of 64/64 (the new
value exactly 0) reads 63. The mode is blocking after reset
and after a status clear, and holds while the detector is disabled.

Load bus and read-back
----------------------

=====  ================  =======================================================
Kind   Name              Effect in the addressed tile
=====  ================  =======================================================
0      register write    pending write of ``ld_data[27:0]`` to entry ``ld_addr``
1      register read     pending read of entry ``ld_addr``
2      status read       the status word on ``rb_data`` at once
3      table row         row ``ld_addr[2:0]`` of table ``ld_addr[3]`` (0: magnetizing, 1: inductor)
4      configuration     item ``ld_addr[1:0]`` set from ``ld_data[31:0]``
=====  ================  =======================================================

A pending register access is performed in the next microword with
``op_host`` set: a read in that microword's R cycle, through lane 0's second
read port with bypass, and a write in its W cycle through lane 0's write port.
The microcode keeps lane 0's ``b`` and ``we`` free in that microword. While
``op_run`` is low there is no slot, and the access is performed once four
cycles have passed since ``op_run`` fell, so that it never meets a write still
draining from the lanes: a status word returns 2 cycles after the load word
is on the pins, read data 3 and the write acknowledge 5. The host write always
takes lane 0's write port, even if lane 0's microword sets ``we``. Register
accesses and status reads need the exact tile number; tile 15 serves only
table rows and configuration. Read data is zero-extended to 32 bits. The read data and the status word return on ``rb_data``
with ``rb_valid`` for one cycle; a write returns ``rb_valid`` with zero data
when it is done.

A tile holds one pending register access, so the next one for the same tile
is sent only after the ``rb_valid`` of the last. The core registers keep to
this, because TILE_WDATA and TILE_READ complete only when the tile has
answered.

After a probe or detector item is written, each watched value is reloaded
from the register file once the sequencer is stopped, or is 0 if its entry
has not been written since reset, so it always equals the last value written
to the entry.

While ``op_run`` is low, the microword fields still flow through the lanes,
but ``op_step`` and ``op_host`` count only while ``op_run`` is high. The
cluster sends all-zero microwords (HOLD, no write) whenever no sub-step is
fetched, so the accumulators keep their values while stopped, while a start is
pending and over a realign gap. When ``op_run`` falls, the event buffer
empties without counting drops. An event that meets a full buffer is taken
when an entry leaves in the same cycle, and an arrival drop and a head drop
in one cycle count two.
The tile does not check the tile field of an event word; the spine delivers
only its own events.

Configuration items:

=====  ======================================================================
Item   Fields
=====  ======================================================================
0      probes: ``[4:0]`` entry of slot 0, ``[5]`` enable 0, ``[12:8]`` entry of slot 1, ``[13]`` enable 1
1      detector: ``[4:0]`` ``zi``, ``[12:8]`` ``zv``, ``[16]`` enable
2      clear (write only): ``[0]`` collision bit, ``[1]`` drop count, ``[2]`` mode to blocking and history to 0
=====  ======================================================================

A core reset clears the probe and detector items (entry 0, disabled), the
legs' levels (low), the watched values, the mode, the detector history (0),
the crossing fraction, the collision bit and the drop count. The
tile's ``rb_valid`` and ``prb_valid`` are low, and no write port writes the
register file, from the second cycle after ``rst_n`` is low at its pins, and a load word in the first cycle after
``rst_n`` rises is taken. A probe word offered on ``pr_valid`` stays offered,
unchanged, until it is taken.

Tile status word: ``[0]`` write collision (sticky), ``[2:1]`` mode (00
blocking, 01 positive, 11 negative), ``[15:8]`` event drop count (saturating),
``[21:16]`` crossing fraction; other bits zero.

APB registers
-------------

The 900 MHz grade of release 1.3 has the function and ID of release 1.2, so
software cannot read the grade from the block. The grade is known from the
part it is built into.

Every register is 32 bits. Addresses are byte addresses. ``ID`` lives in the
``pclk`` domain; all others are core registers, reached through the
handshake described below. Every core register resets to 0 with ``rst_n``,
except PROG_LEN, which resets to 31. Bits outside a register's fields read 0
and are ignored on write, except in TILE_READ, which takes its whole word as
the value. An access to an address not listed completes with ``apb_pslverr``
and reads 0.

=======  ==============  ====  =============================================================
Addr     Name            Acc   Content
=======  ==============  ====  =============================================================
0x000    ID              R     0x534C5601 in release 1.1, 0x534C5602 in the ECO revision (release 1.2) and its 900 MHz grade (release 1.3), 0x534C5603 in the second ECO revision (release 1.4) and 0x534C5604 in the third (release 1.5), at both grades
0x004    CTRL            W     ``[0]`` stop at the end of the running sub-step; a write with ``[0]`` low has no effect
0x008    STATUS          R     ``[0]`` running, ``[1]`` start pending, ``[2]`` loader busy
0x00C    PROG_LEN        RW    ``[7:0]`` program length minus one; at least 10 in the second ECO revision
0x010    SUBSTEP         R     ``[15:0]`` sub-step counter
0x014    HOST_STEP       R     ``[15:0]`` sub-step of the host slot that performed the last TILE_WDATA or register read; a status read leaves it unchanged
0x018    EV_DROP         RW    ``[15:0]`` cluster-level event drops; a write clears
0x01C    PR_DROP         RW    ``[15:0]`` probe drops; a write clears
0x020    SRAM_ADDR       RW    ``[7:0]`` row, ``[9:8]`` SRAM (0 microcode, 1 magnetizing, 2 inductor)
0x024    SRAM_WLO        RW    row bits 31:0
0x028    SRAM_WHI        W     row bits 63:32; the write commits the row
0x02C    SRAM_READ       W     any write reads the row into SRAM_RLO and SRAM_RHI
0x030    SRAM_RLO        R     read row bits 31:0
0x034    SRAM_RHI        R     read row bits 63:32
0x040    TILE_ADDR       RW    ``[3:0]`` tile, ``[12:8]`` entry or item
0x044    TILE_WDATA      W     register write of ``[27:0]``; completes when it is done
0x048    TILE_READ       W     ``1``: register read, ``2``: status read; completes when the data is back
0x04C    TILE_RDATA      R     data of the last tile read
0x050    TILE_CONFIG     W     configuration item ``TILE_ADDR[12:8]`` of tile ``TILE_ADDR[3:0]``
0x054    TABLE_LOAD      W     ``[3:0]`` tile (15: all), ``[12:8]`` magnetizing model, ``[20:16]`` inductor model
0x058    STOP_AT         RW    ``[15:0]`` sub-step number, ``[16]`` enable; ECO revision only
=======  ==============  ====  =============================================================

In release 1.1, STOP_AT is not decoded: an access to 0x058 completes with
``apb_pslverr``, as for any address not listed.

A table load copies rows ``8*model`` to ``8*model+7`` of each curve SRAM into
the two tables of the tile and completes when it is done.

Refused accesses
~~~~~~~~~~~~~~~~

The following complete with ``apb_pslverr`` high and no effect, and read 0:

* a write to a read-only register or a read of a write-only one;
* TILE_WDATA or TILE_READ for tiles 12 to 15, TILE_CONFIG or TABLE_LOAD for
  tiles 12 to 14, a TILE_READ value other than 1 or 2, a configuration item
  above 2, and SRAM_WHI or SRAM_READ with SRAM 3;

* a write to SRAM_WHI or SRAM_READ, TILE_CONFIG or TABLE_LOAD, or a write to
  PROG_LEN or STOP_AT, while the sequencer runs or a start is pending;
* in the second ECO revision, a write to PROG_LEN whose ``[7:0]`` is below 10,
  at any time;
* any access to a core register while the core domain is in reset, or before
  the handshake is idle again after a reset of either domain.

Register accesses to a tile (TILE_WDATA, TILE_READ) are allowed at any time.
If the program has no host slot, such an access waits until the sequencer
stops. EV_DROP and PR_DROP saturate at 0xFFFF; a write of any value clears
them, and a drop in the same cycle as the clear is kept. PR_DROP also counts a
word that finds a tile's two-word capture buffer in the spine full.

A CTRL stop acts on the sub-step being fetched when the core side performs
the write during the transfer's wait states, so a transfer that spans the
end of a sub-step may stop that sub-step or the next one. STATUS
reads running during a realign gap. Realign while a start is pending is
accepted and moves sub-step 0 to the new grid point. A realign during a realign gap moves the grid point again. A stop
while a start is pending or during a realign gap stops at once. A start word
during the sub-step that finishes after a stop counts as one while running.
SUBSTEP reads the sub-step being fetched, or the next one while idle or
stopped. HOST_STEP records the sub-step of the host slot that performed the
access, and an access performed while stopped records the sub-step counter.
An access that spans the start or the stop of a run is left undefined, and
software waits for STATUS to settle before it makes one. Such an access may be
refused or performed, HOST_STEP is undefined after it, and a probe or detector
item that it writes may keep its old watched values. A register access in a
program without a host slot waits for the stop, so HOST_STEP is undefined
after it too. To let STATUS settle, software makes no register access between
the handover of a start word and the grid origin, and no TILE_WDATA, TILE_READ
or TILE_CONFIG access between a stop word or CTRL stop and the STATUS read
that shows the sequencer stopped.
A register access in a run is performed in the first host slot that it
reaches (Latencies), which may lie in the sub-step under way, and HOST_STEP
records that slot's sub-step.

Program length
~~~~~~~~~~~~~~

A sub-step takes one cycle for each microword, PROG_LEN + 1 cycles. In the
second ECO revision a program has at least 11 microwords: a write of PROG_LEN
with ``[7:0]`` below 10 completes with ``apb_pslverr`` and leaves the value
as it was, as a write while the sequencer runs does. The reset value, 31, is
above the minimum, so the register always holds a length that every unit
can serve, and every promise on this page holds at each accepted length, 11
to 256 microwords, for a program that keeps the rules of this page.
Releases 1.1 to 1.3 accept any value, and
break some of these promises below 11 microwords. The specification derives
the minimum (Program length) and lists what fails below it.

Two limits stay at the accepted lengths:

* A program of 11 microwords has no microword 11, so its MOVZ sees the
  crossing fraction of the sub-step before the one just finished.
* The twelve tiles send up to 24 probe words a sub-step and ``pr_data``
  carries one a cycle. Below 24 cycles a sub-step, with every slot enabled,
  the excess is dropped and counted in PR_DROP, and the tiles whose words
  come last in the spine's merge lose most. Software enables fewer slots for
  short programs.

Sub-step counter
~~~~~~~~~~~~~~~~

The sub-step counter is 16 bits. A run that lasts more than 65,536 sub-steps
goes on through the wrap from 65,535 to 0, and SUBSTEP, HOST_STEP and the
probe words' sub-step field wrap with it: the words of sub-step 65,535 carry
65,535, and those of the next sub-step carry 0. STOP_AT compares all 16 bits
with the counter. Since every start returns the counter to 0, a run with
STOP_AT enabled stops before it reaches the wrap (after 65,536 sub-steps for
a number of 0xFFFF, with SUBSTEP reading 0), so only a run with STOP_AT
disabled passes it.

The wrap does not touch the averager. The sub-step numbered 0 after a wrap
takes window 65,535's bridge voltage, as every sub-step but a run's first
takes its window's.

Stop at a sub-step
~~~~~~~~~~~~~~~~~~

STOP_AT exists in the ECO revision only. With ``[16]`` set, a run stops at
the end of the sub-step whose number equals ``[15:0]``, exactly as a CTRL stop
written during that sub-step would: the sub-step is fetched to its last
microword, STATUS then reads 0, SUBSTEP reads the number plus one, and the
sub-step sends no probe words, like the last sub-step before any stop. The
number is compared with the sub-step counter, so a realign, which keeps
the count going, moves the stop to the later grid point along with the
sub-step.

STOP_AT can be read at any time. A write is refused while the sequencer runs
or a start is pending, from the handover of the start word on, exactly as for
PROG_LEN: it completes with ``apb_pslverr`` and leaves the value as it was.
A write is therefore always made while stopped, and every start returns the
counter to 0, so the counter of a run never stands beyond the number: a run
with STOP_AT enabled stops after exactly number + 1 sub-steps, unless another
stop comes first, and SUBSTEP then reads (number + 1) mod 65536. A number of 0
stops the run after its first sub-step, and 0xFFFF after 65,536 sub-steps with
SUBSTEP reading 0.

The enable stays set after the stop, so the next start runs from sub-step 0
to the same number again. Software clears ``[16]`` to let runs go on, and the
value of ``[15:0]`` then has no effect.

When several stops meet, the run ends once, at the end of the first sub-step
that any of them names:

==========================================  =================================================
In the STOP_AT sub-step                     Outcome
==========================================  =================================================
CTRL stop                                   one stop at the end of the sub-step
stop control word                           one stop at the end of the sub-step
realign control word                        the stop wins: the run ends with the sub-step, no
                                            realign gap follows, and the word is not counted
                                            in ``EV_DROP``
realign during the gap before the sub-step  the sub-step starts at the new grid point and the
                                            run ends with it
start control word                          ignored and counted, as while running
``rst_n``                                   the core reset stops the sequencer and clears
                                            STOP_AT to 0, so no stop is pending afterwards
``presetn``                                 the run and STOP_AT are unchanged, and the run
                                            stops at the number as before
==========================================  =================================================

A STOP_AT write that is under way when ``presetn`` asserts may or may not take
effect, as the handshake rules below state for every core register. One under
way when ``rst_n`` asserts fails with ``apb_pslverr``, and the reset clears
STOP_AT to 0 as it clears every core register. While a
start is pending nothing is fetched, so a stop can come from STOP_AT only once
the first sub-step has begun.

A STOP_AT stop gives software no event of its own, so the settling rule for
stops applies from the start of the STOP_AT sub-step: software makes no
TILE_WDATA, TILE_READ or TILE_CONFIG access from the start of that sub-step
until STATUS shows the sequencer stopped. An access made in that time spans
the stop, and HOST_STEP is undefined after it, as for any access that spans
the start or the stop of a run.

Clock-domain handshake
~~~~~~~~~~~~~~~~~~~~~~

An access to a core register is carried across by a four-phase request and
acknowledge whose idle level is the reset value at both ends. The APB side
holds the address and data stable while the request is high. The core side
acts on a request only after it has seen the request low since its own last
reset and since the last APB reset, so a request left over from before a reset
is never performed. Each domain's reset is caught in each clock domain by a
synchronizer that asserts at once, so a short reset pulse is not missed. The
other domain's state machine sees that copy only through a further two-flop
synchronizer, so every one of its flops takes the reset on the same edge.
After a core reset, the core side performs no request until the APB side has
seen that reset.

* A core reset fails every core-register transfer that has not completed
  when it asserts: ``apb_pslverr`` is high in the response cycle from the
  moment ``rst_n`` is low, before the synchronized copy reaches the APB side
  as well. ``apb_prdata`` keeps the core's answer, so a master that samples
  ``apb_pslverr`` low just as the reset asserts still takes right data. A
  write that the core had already performed may have reached an SRAM or a
  register file, whose contents the reset does not clear; core registers are
  reset.
* An APB reset abandons the transfer in progress. It may or may not take
  effect with its own address and data, and it never completes a later
  transfer: the next transfer is not started until the core side is idle.

After either reset ends, the next transfer completes normally once the
handshake is idle again.

Latencies
---------

==============================================  ==========================================
Path                                            Cycles
==============================================  ==========================================
``ev_*`` handover to the tiles' ``evt_*``       ``D`` = 3
issue register to the tiles' ``op_*`` pins      2 (3 register stages with the tile's own)
``rst_n`` falling to the tiles' ``rst_n`` pins  2
tile ``rb_*`` to TILE_RDATA                     2
core-register APB transfer                      4 wait states (6 ``pclk`` cycles)
TILE_WDATA, or TILE_READ of a tile, in a run    performed in the first host slot whose
                                                microword is in R from the ninth ``clk``
                                                edge after the ``pclk`` edge that first
                                                samples ``apb_penable`` high (17 cycles
                                                after the edge that samples the setup
                                                phase at 800 MHz with ``pclk`` at
                                                100 MHz); no earlier slot is used
table load                                      about 25, 16 load-bus words; 7 wait states
                                                at 800 MHz, 6 or 7 at 900 MHz, with
                                                ``pclk`` at 100 MHz
SRAM row write or read                          4 after the request is seen
==============================================  ==========================================

Resets
------

=====================  ===============================================================
Event                  Outcome
=====================  ===============================================================
``rst_n`` alone        ``ev_ready`` and ``pr_valid`` low; the sequencer stops and the
                       sub-step counter, drop counters, probe FIFO and tile control
                       state clear; APB keeps running and refuses core registers;
                       the trace stages keep moving. ``pr_valid`` stays low for two
                       cycles after the core domain leaves reset, so no word of the
                       ended run leaves, however short the reset
``presetn`` alone      the APB side returns to idle; the core keeps running
both                   as both rows
=====================  ===============================================================

``ev_ready`` rises within 4 cycles after ``rst_n`` rises, and an event handed
over in the first cycle with ``ev_ready`` high is taken. After ``presetn``
rises, an APB transfer whose setup phase starts on the third ``pclk`` edge or
later completes normally; before that it is refused.

The trace stages have no reset. A trace word leaves on ``tr_out_*`` exactly
two cycles after it entered, through any reset. The host keeps
``tr_in_valid`` low during its own reset.
