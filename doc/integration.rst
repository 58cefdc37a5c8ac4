Integration notes
=================

``slv_cluster`` is the solver cluster hardened as one macro. It holds twelve
``slv_tile`` macros in two rows of six on either side of a spine, the
sequencer, APB bank, table loader and three ``fakeram_256x64`` SRAMs at the
west end, and the two trace stages in the spine. The chip places two clusters
for 24 converter channels. We deliver the cluster with its GDS, LEF, routed
netlist, SPEF, the constraints of the functional and the shift mode, and
Liberty views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The files are listed in the Hand-off views document.

Figures marked run K19 are measured on the cluster layout of that run or
taken from its sign-off report, and those marked run T6 come in the same way
from the tile. The release run (K20 and T7) reproduced both layouts byte for
byte.

The cluster handed off with release 1.2 is its ECO revision (run E2, and E4
in the release run of 1.2), which adds the STOP_AT register to the layout of
K19. Its sign-off holds the outline, pins, pin order, placement and clock
tree of K19, so every figure of those below holds for both revisions. Its
timing and power barely move: setup +154.4 ps at SS against +154.3, hold
+3.0 ps at FF as before, port skew 18.3 ps, and 87.02 mW on the workload at
TT against 86.99. The static drop is the same to the hundredth of a percent.
Its chain 4 holds seventeen more flops (Scan).

The 900 MHz grade of release 1.3 (runs GT2 and GK1) is built from
synthesis with the same floorplan scripts, so its outline, pins, power grid,
bumps and scan chains are those given below, and its chains hold the same
numbers of flops as the ECO revision's. Its views stand in
``build/handoff/grade_900``. What differs is timing and power:

==========================================  ===================  ===================
Figure                                      1.2 (K19, E2)        grade (GK1)
==========================================  ===================  ===================
``clk``                                     800 MHz              900 MHz
port budgets (ps)                           as below             as below; the scan
                                                                 ports keep 111 ps,
                                                                 a tenth of 1,111
reset and APB crossing bounds               1,250 ps             1,111 ps
``clk`` mean arrival, SS / TT / FF          498 / 368 / 291 ps   520 / 385 / 306 ps
``pclk`` mean arrival, SS / TT / FF         76 / 54 / 41 ps      72 / 50 / 38 ps
port registers from their mean              18.4 ps              25.5 ps
power on the workload (TT)                  87.0 mW              98.6 mW
one tile on its own workload (TT)           4.99 mW              5.66 mW
static drop VDD / VSS (limit 2%)            0.92% / 0.99%        1.03% / 1.12%
==========================================  ===================  ===================

The chip must time the grade's cluster with its own views and SDC, and
balance the flops that talk to it to the grade's arrivals.

Outline and pins
----------------

The outline is 602.456 um by 192.080 um (115,720 um2), with its origin at the
south-west corner. Signal pins are 0.024 um by 0.084 um, on M4 at the west and
east edges and on M5 at the south and north edges, mostly 0.096 um apart
within a group. The supply pins are the M9 straps described below. The table
gives the span of pin centres along each edge in run K19, and the LEF gives
each pin.

======================================  =====  =====  ================  ====
Ports                                   Edge   Layer  Span um           Pins
======================================  =====  =====  ================  ====
``scan_in[5:3]``                        west   M4     45.2 to 45.4      3
``scan_out[5:0]``                       west   M4     56.6 to 57.0      6
``scan_in[2:0]``, ``scan_en``           west   M4     56.3 to 57.1      4
``presetn``, ``pclk``, ``apb_*``        west   M4     79.7 to 90.1      83
``rst_n``                               west   M4     94.1              1
``clk``                                 west   M4     96.1              1
``ev_*``                                west   M4     98.1 to 101.3     34
``pr_*``                                east   M4     91.2 to 99.5      66
``tr_in_*``                             south  M5     122.1 to 513.4    257
``tr_out_*``                            north  M5     123.9 to 513.4    257
``VDD``, ``VSS``                        area   M9     whole outline     2
======================================  =====  =====  ================  ====

``clk`` enters at the middle of the spine, where the core clock tree starts.
Its pin is 0.3 um long and lies inside the outline, from x 0 to 0.3 um.

The trace bus crosses the edges at the ends of the five channels between tile
columns, 52 bits to a channel and 48 with the valid bit in the last. A
channel carries the same bits at its south and its north end, and the north
pin of a bit lies within 2.88 um in x of its south pin (run K19).

=======  ================  =====================  ================  ================
Channel  Channel x um      Bits                   ``tr_in_*`` x um  ``tr_out_*`` x um
=======  ================  =====================  ================  ================
0        121.1 to 131.1    0 to 51                122.1 to 129.2    123.9 to 130.1
1        216.9 to 227.0    52 to 103              217.9 to 225.5    219.9 to 225.9
2        312.8 to 322.8    104 to 155             313.8 to 318.7    313.8 to 318.7
3        408.7 to 418.7    156 to 207             409.6 to 417.6    409.6 to 417.6
4        504.5 to 514.5    208 to 255 and valid   508.2 to 513.4    508.8 to 513.4
=======  ================  =====================  ================  ================

Power grid and keep-outs
------------------------

The cluster routes its signals on M1 to M7 and its top power grid on M8 and
M9. The LEF obstructs M1 to M9 over the whole outline, so the chip routes
nothing across the cluster on any metal layer. The gaps between the M8 and M9
straps lie under the same obstruction and are not free for chip wiring
either. The chip reaches the cluster's supply only through its bumps, which
land on the M9 straps from above.

The top grid has 1.9 um straps, north to south on M9 and east to west on M8.
On each layer a net has one strap set at a pitch of 8 um, and the VDD and VSS
straps alternate 4 um apart, so every 40 um carries five straps of each net.
A VDD strap runs 2 um west of every bump column's centre on M9 and 2 um south
of every bump row's centre on M8, and a VSS strap 2 um east and north of them.
Only the M9 straps are pins. Strap centres in cluster coordinates (run K19),
with k counting straps:

=====  ====  ==========================  ==============
Layer  Net   Centres um                  Extent um
=====  ====  ==========================  ==============
M9     VDD   3.23 + 8k for k = 0 to 74   y 2.2 to 191.0
M9     VSS   7.23 + 8k for k = 0 to 74   y 2.2 to 190.1
M8     VDD   6.04 + 8k for k = 0 to 23   x 2.3 to 596.2
M8     VSS   10.04 + 8k for k = 0 to 22  x 2.8 to 600.2
=====  ====  ==========================  ==============

The IR drop figure assumes the chip's bumps straight over the cluster, on a
checkerboard of 16 um pads that is centred on the outline. Each pad covers
two straps of each net and lands on the two of its own net. The cluster must
therefore be placed on the chip's bump grid with this origin and these nets.

====================  ==========================================================
Bumps                 Value
====================  ==========================================================
pitch                 40 um in x and in y
first bump centre     (21.23, 16.04) um
array                 15 columns by 5 rows, 38 bumps of VDD and 37 of VSS
nets                  VDD where column plus row is even (the south-west bump),
                      VSS at the others
landing straps        M9, 2 um west and 6 um east of the bump centre for VDD,
                      2 um east and 6 um west for VSS
====================  ==========================================================

The sign-off IR check fed each pad as three ideal sources 6 um apart on each
of its two straps, 228 for VDD and 222 for VSS. The cluster's static drop budget is 2% of
the supply at the top plus 1% inside each tile, and the chip grid above M9 is
budgeted separately. In run K19 the top's drop at a tile is at most 0.74% on
VDD (``u_tile_11``) and 0.71% on VSS (``u_tile_6``), read from the sign-off
IR check's voltages at the tiles' supply pins. A tile adds 0.46% of its own
on either rail (run T6), so the cells of a tile see at most 1.20% against the
3% of the whole budget.

Power
-----

The sign-off power run replays the cluster bench's workload at TT, with the
sequencer running and APB on the 10 ns ``pclk``, and averages over the 8,166
ns between the workload's start and end. Each tile counts with the power of
its own workload run, and each SRAM with its Liberty power plus the 3 mW that
the top counts for each SRAM macro (Mapusar-SLV specification, Power).

==========================================  ==============
Figure (TT, workload)                       Run K19
==========================================  ==============
total                                       87.0 mW
twelve tiles at 4.99 mW (run T6)            59.9 mW
three SRAMs                                 15.9 mW
top standard cells                          11.2 mW
of which the clock network                  3.0 mW
energy over the window                      710 nJ
leakage, top cells and SRAMs                0.39 mW
leakage, one tile (run T6)                  0.017 mW
static drop on VDD (limit 2%)               0.92%, 6.4 mV
static drop on VSS (limit 2%)               0.99%, 6.9 mV
==========================================  ==============

Nearly all of the top's leakage (0.387 mW) is in the SRAMs. The cluster's
Liberty views carry no leakage at any corner, so TT is the only corner with a
leakage figure. The worst VDD drop is at the inductor SRAM and the worst VSS
drop at the magnetizing SRAM, both at the west end and about one point under
the limit. The grid was laid out for these SRAMs (run record Cluster power
grid), and any change to the bumps over the west end needs the check again.

Clocks and resets
-----------------

``clk`` is the 800 MHz core clock and ``pclk`` the 100 MHz APB clock. They
are asynchronous, and the cluster synchronizes everything that crosses. In
scan shift both run at 100 MHz. ``rst_n`` and ``presetn`` are active low and
may be asserted and released at any time, alone or together. The cluster
synchronizes both into both domains, so the chip needs no reset sequencing of
its own. The wire from each reset pin to its synchronizers is bounded inside
the cluster to one core period (1,250 ps), so the chip times no reset path
into the cluster. Keep ``tr_in_valid`` low while the host interface is in
reset.

The port budgets count from the mean arrival of each clock at the cluster's
port registers, so the cluster's insertion delay does not use them up
(Mapusar-SLV specification, Timing budget). The chip balances the flops that
talk to the cluster to these arrivals, measured from the clock pin in run K19:

=======  ========  ======  ======  ======
Clock    Pin       SS ps   TT ps   FF ps
=======  ========  ======  ======  ======
core     ``clk``   498     368     291
APB      ``pclk``  76      54      41
=======  ========  ======  ======  ======

In run K19 the port registers of each clock lie within 18.4 ps of its mean at
every corner, leaving out the south trace stage and the event input
register. These are clocked one tree level early, 9 to 39 ps ahead of the
mean at FF and up to 70 ps at SS (Mapusar-SLV specification, Timing budget),
and their port paths are timed against their own arrivals.

Port budgets
------------

An input budget is the latest time after the reference edge at which the chip
may change the pin. An output budget is the time that the chip may spend from
the pin to its capturing flop, setup included, before the next edge. Every
minimum is 0 ps. The chip's inputs must not change before the edge, and the
cluster's outputs do not change before it, so the chip's capturing flops meet
hold on the chip's wires. The budgets in ps, in the functional mode and
against the 10 ns shift clocks:

===============================================  ========  ====  ==========  =====
Ports                                            Clock     Dir   Functional  Shift
===============================================  ========  ====  ==========  =====
``ev_valid``, ``ev_data``                        ``clk``   in    560         560
``ev_ready``                                     ``clk``   out   560         560
``pr_ready``                                     ``clk``   in    625         625
``pr_valid``, ``pr_data``                        ``clk``   out   625         625
``tr_in_valid``, ``tr_in_data``                  ``clk``   in    500         500
``tr_out_valid``, ``tr_out_data``                ``clk``   out   500         500
``apb_psel``, ``apb_penable``, ``apb_pwrite``    ``pclk``  in    4,000       4,000
``apb_paddr``, ``apb_pwdata``                    ``pclk``  in    4,000       4,000
``apb_prdata``, ``apb_pready``, ``apb_pslverr``  ``pclk``  out   4,000       4,000
``scan_in[4:0]``, ``scan_out[4:0]``              ``clk``   both  125         4,000
``scan_in[5]``, ``scan_out[5]``                  ``pclk``  both  1,000       4,000
===============================================  ========  ====  ==========  =====

The constraints assume that the chip drives every input, clocks and resets
included, from a ``BUFx2_ASAP7_75t_R`` and loads every output with 10 fF. The
hand-off constraints of each mode give the same budgets as plain delays
against the clock pin of one reference register (Hand-off views,
Constraints). The Liberty views carry the real timing of each pin, and the
chip's analysis should use them at the boundary.

Bring-up sequence
-----------------

1. Release both resets. Read ``ID`` to see the APB side alive: 0x534C5604 in
   the third ECO revision (release 1.5) and 0x534C5603 in the second (release
   1.4) at either grade, 0x534C5602 in the
   ECO revision (release 1.2) and its 900 MHz grade (release 1.3), 0x534C5601
   in release 1.1.
2. Write ``PROG_LEN`` and the microcode rows through ``SRAM_ADDR``,
   ``SRAM_WLO`` and ``SRAM_WHI``; load the two curve libraries the same way.
   From release 1.4 on a program has at least 11 microwords: a ``PROG_LEN`` write
   below 10 completes with ``apb_pslverr`` and leaves the register as it was,
   so software checks the error response, or reads ``PROG_LEN`` back, before
   it starts. Earlier releases take any value but keep the interface's
   promises only from 11 microwords on.
3. For each tile write its register-file entries through ``TILE_ADDR`` and
   ``TILE_WDATA``, its probe and detector items through ``TILE_CONFIG``, and
   its tables through ``TABLE_LOAD``.
4. Send the start word on the event port. Sub-step 0 begins 64 cycles later,
   and the event source follows the window grid from there.
5. While running, change a coefficient through ``TILE_WDATA``. A register
   access in a run is performed in the first host slot that it reaches, which
   may lie in the sub-step under way, and ``HOST_STEP`` records that slot's
   sub-step (Mapusar-SLV interface, APB registers).
6. Stop with a stop word or ``CTRL``, or let ``STOP_AT`` (ECO revision only)
   end the run after a chosen sub-step; SRAM and table loads are refused
   until the sequencer has stopped.

The register file and the tables have no reset, so after a core reset the
whole of steps 2 and 3 must be repeated before the next start.

Scan
----

The cluster has six scan chains, stitched after placement. Chain n, for n
from 0 to 3, runs through chain n of every tile, the lower row west to east
and then the upper row east to west. A lockup latch (``DLLx1_ASAP7_75t_R``
on the tile's clock) stands behind each tile's scan output and holds its bit
through the high phase, so the next tile's first flop, which is clocked later
than the top, cannot take it a cycle early. Chain 4 holds the top's core
flops and chain 5 its ``pclk`` flops. Lengths traced through the routed
netlists of runs K19 and T6, and of the ECO revision (E2), whose seventeen
STOP_AT flops join chain 4:

=======  ========  =============  ==============  ===============================
Chains   Clock     Flops          Lockup latches  ``scan_out``
=======  ========  =============  ==============  ===============================
0 to 3   ``clk``   12,456         12              as shifted in
4        ``clk``   6,113 (1.1),   0               inverted (1.1), as shifted in
                   6,130 (1.2)                    (1.2)
5        ``pclk``  87             0               inverted
=======  ========  =============  ==============  ===============================

A tile chain holds 1,038 flops. The kit's scan flops give only QN, so a chain
with an odd number of flops returns its data inverted.

Shift runs both clocks at 100 MHz (10 ns) with ``scan_en`` high and both
resets held high. The reset synchronizers are not scanned. A full load of the
tile chains takes 12,456 shift cycles, about 125 us. In the functional mode
the scan ports keep only a tenth of the period outside the cluster, because
the last lockup latch of a chain opens at the falling edge.

``scan_en`` goes straight to the scan flops and to the test enables of the
clock gates, with no flop on the way. Sign-off holds it constant in each mode
(low in the functional mode, high in shift), so its switching is not timed.
The flow timed ``scan_en`` at 250 ps after the mean core clock arrival while
it built the layout. The chip should switch ``scan_en`` with the clocks
stopped, or time the switch itself with the cluster's netlist and SPEF.

Second cluster
--------------

The second cluster is the same macro with no change. It has a separate APB
select, event port and probe port. Both clusters read the same ``ID``, so
software tells them apart by address, and an event word names one of the
twelve tiles of the cluster that receives it.

The trace bus enters on the south edge and leaves on the north edge. Placed in
R0 directly north of the first, the second cluster's ``tr_in_*`` pins face the
first one's ``tr_out_*`` pins channel for channel, so the chip joins the two
buses with short wires in the gap between the outlines. Other orientations
change the edges:

===========  ===============================  ==========================================
Orientation  Pin edges                        Bumps
===========  ===============================  ==========================================
R0           as above                         as above
MX           trace in on the north edge and   same positions and nets, so the same IR
             out on the south, west and east  figure holds
             pins in reverse order along
             their edges
MY           clock, APB, events and scan on   VDD and VSS exchanged at every position,
             the east edge, probes on the     so the chip's checkerboard must be one
             west, channels moved in x        pitch out of phase over it compared with
                                              an R0 copy
R180         as MX and MY together            as MY
===========  ===============================  ==========================================

An MY copy moves channel 0 to 471.3 to 481.4 um, where no channel of an R0
copy lies, so its trace pins do not line up with a neighbour in R0.

If the chip feeds one cluster's ``tr_out_*`` straight into the other's
``tr_in_*``, both ends of the path are cluster logic and the budgets do not
cover it. An output is promised by 750 ps after the edge (1,250 less 500),
while an input is wanted by 500 ps. The chip times that path with both
clusters' Liberty views, or registers the bus between them.

Known limits
------------

Hand-off views (What the views leave out or estimate) gives these in more
detail.

* The SRAM macro has a typical view only. Sign-off derates its delays by 10%
  each way at all corners and counts its power as its Liberty figure plus
  3 mW, so the SRAM paths at SS and FF, the power and the IR drop are
  estimates.
* Crosstalk was not analysed. The router's crosstalk repair was turned off,
  because it added 13,568 buffers that no limit asked for (run record Cluster
  clock tree and routing). The trace bits run about 90 um from the edge to the
  trace stages in the spine, through the 10 um channels, in parallel and
  unbuffered. In the extracted parasitics of run K19, coupling makes up a
  median 32.5% and at most 71.7% of a trace port net's capacitance, and the
  largest neighbour of each is another trace bit. The hold ECO keeps 10 ps of
  hold on both trace buses for it. The chip should run crosstalk-aware timing
  and a noise check on ``tr_in_data`` and ``tr_out_data`` with the cluster's
  SPEF.
* One set of RC rules serves the slow and the fast corner, so the SPEF has one
  wire capacitance (81.7 pF in run K19) and the corners differ only in their
  cells.
* LVS traced the GDS's metal and vias to the cells' pins only. ASAP7 has no
  LVS deck, so no device was extracted, the tiles were traced to their pins
  and not inside, and the SRAMs were taken as their LEF pins.
* DRC ran on 244 of the die's 1,220 windows in run K19. Its 193,938 markers in
  the 17 rules that stock blocks also break were not judged, and the chip's
  DRC will show them.
* The power run's activity comes from a simulation without cell delays, so
  glitch power is left out.
