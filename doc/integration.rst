Integration notes
=================

The cluster is delivered as a hard macro ``slv_cluster`` with its GDS, LEF,
Liberty views at SS, TT and FF, the routed netlist, SPEF and the constraints
by mode. The chip carries two clusters for 24 converter channels. This page
says what the chip must provide and in which order software brings a cluster
up.

Clocks and resets
-----------------

``clk`` is the 800 MHz core clock and ``pclk`` the 100 MHz APB clock; they are
asynchronous, and the cluster synchronizes everything that crosses. In scan
shift both run at 100 MHz. ``rst_n`` and ``presetn`` are active low and may be
asserted and released at any time, alone or together. The cluster
synchronizes both into both domains, so the chip needs no reset sequencing of
its own. Keep ``tr_in_valid`` low while the host interface is in reset.

The constraints assume the chip drives every input through a ``BUFx2`` and
loads every output with 10 fF, with the budgets of the specification counted
from the mean clock arrival at the cluster's port registers.

Placement and power
-------------------

The trace bus enters on the south edge and leaves on the north edge at the
ends of the channels between tile columns. The event input and APB sit on the
west edge and the probe output on the east edge. The cluster routes signals
on M1 to M7 and carries its power straps on M8 and M9; the chip's bumps feed
those straps at the pitch stated in the power plan. The cluster's own static
drop budget is 2% of the supply at the top plus 1% inside each tile; the chip
grid above M9 is budgeted separately.

Bring-up sequence
-----------------

1. Release both resets. Read ``ID`` (0x534C5601) to see the APB side alive.
2. Write ``PROG_LEN`` and the microcode rows through ``SRAM_ADDR``,
   ``SRAM_WLO`` and ``SRAM_WHI``; load the two curve libraries the same way.
3. For each tile write its register-file entries through ``TILE_ADDR`` and
   ``TILE_WDATA``, its probe and detector items through ``TILE_CONFIG``, and
   its tables through ``TABLE_LOAD``.
4. Send the start word on the event port. Sub-step 0 begins 64 cycles later,
   and the event source follows the window grid from there.
5. While running, change a coefficient through ``TILE_WDATA``; it takes effect
   in the host slot of the next sub-step, which ``HOST_STEP`` reports.
6. Stop with a stop word or ``CTRL``; SRAM and table loads are refused until
   the sequencer has stopped.

The register file and the tables have no reset, so after a core reset the
whole of steps 2 and 3 must be repeated before the next start.
