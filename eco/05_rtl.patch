diff --git a/rtl/slv_averager.sv b/rtl/slv_averager.sv
index 9b20dff..a5ea028 100644
--- a/rtl/slv_averager.sv
+++ b/rtl/slv_averager.sv
@@ -1,9 +1,10 @@
 // Gate-event averager for the two bridge legs. Events are judged against the
-// current window on arrival and queue in a four-entry buffer, whose head is
-// applied, held for the next window or dropped, one a cycle. Each leg keeps
-// its level and its high time in 1/64 of a window, and the window close turns
-// the difference into the bridge voltage. While the sequencer is stopped an
-// event only sets its leg's level.
+// current window on arrival and queue in a four-entry buffer, which each cycle
+// hands over its oldest entry not held for the next window, to be applied or,
+// if its window has passed, dropped. Each leg keeps its level and its high
+// time in 1/64 of a window, and every window close but the first of a run
+// turns the difference into the bridge voltage. While the sequencer is stopped
+// an event only sets its leg's level.
 module slv_averager
   import slv_pkg::*;
 (
@@ -13,7 +14,10 @@ module slv_averager
 
   // window close at the first microword of a sub-step
   input  logic                       window_close,
+  input  logic                       armed,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [SUBSTEP_W-1:0]       substep,
+  /* verilator lint_on UNUSEDSIGNAL */
 
   // events
   input  logic                       event_valid,
@@ -73,6 +77,7 @@ module slv_averager
     .flush(!run),
     .push(accept),
     .push_data(incoming_entry),
+    .hold_key(window + 1'b1),
     .pop(head_apply || head_drop),
     .head_valid(head_valid),
     .head_data(head),
@@ -81,7 +86,7 @@ module slv_averager
 
   assign {head_leg, head_level, head_time, head_window} = head;
   assign head_apply = head_valid && head_window == window;
-  assign head_drop = head_valid && head_window != window && head_window != window + 1'b1;
+  assign head_drop = head_valid && head_window != window;
 
   // apply the head event
   logic [1:0]                  level_next;
@@ -121,10 +126,28 @@ module slv_averager
     end
   end
 
-  // window close
+  // The window close's difference takes the head event's share last, so
+  // that the buffer's choice of head meets one adder on its way to the
+  // bridge voltage, not two. A rising edge of leg A or a falling edge of
+  // leg B adds its remaining time, and the other two subtract it.
+  logic signed [HIGH_TIME_W:0] base_difference;
+  logic signed [HIGH_TIME_W:0] head_share;
   logic signed [HIGH_TIME_W:0] duty_difference;
 
-  assign duty_difference = {1'b0, high_time_next[0]} - {1'b0, high_time_next[1]};
+  assign base_difference = {1'b0, high_time[0]} - {1'b0, high_time[1]};
+
+  always_comb begin
+    head_share = '0;
+    if (head_apply && head_level != level[head_leg]) begin
+      if (head_level != head_leg) begin
+        head_share = {1'b0, remaining};
+      end else begin
+        head_share = -{1'b0, remaining};
+      end
+    end
+  end
+
+  assign duty_difference = base_difference + head_share;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -132,7 +155,7 @@ module slv_averager
       bridge_voltage <= '0;
     end else if (run && window_close) begin
       window <= substep[WINDOW_W-1:0];
-      if (substep == '0) begin
+      if (!armed) begin
         bridge_voltage <= '0;
       end else begin
         bridge_voltage <= {{(STATE_W - HIGH_TIME_W - 1 - VOLTAGE_SHIFT){duty_difference[HIGH_TIME_W]}}, duty_difference, VOLTAGE_SHIFT'(0)};
diff --git a/rtl/slv_event_buffer.sv b/rtl/slv_event_buffer.sv
index 19fca17..0880026 100644
--- a/rtl/slv_event_buffer.sv
+++ b/rtl/slv_event_buffer.sv
@@ -1,12 +1,18 @@
-// Four-entry event FIFO between the event port and the averager
+// Four-entry event buffer between the event port and the averager. Entries
+// stay in order of arrival, and the head is the oldest entry whose key (the
+// low KEY_W bits) differs from hold_key, so entries held for a later window
+// never block the entries behind them. Popping the head moves every entry
+// above it down one slot, and a pushed entry lands just above the last one.
 module slv_event_buffer #(
-  parameter int WIDTH = 10
+  parameter int WIDTH = 10,
+  parameter int KEY_W = 2
 ) (
   input  logic             clk,
   input  logic             reset_n,
   input  logic             flush,
   input  logic             push,
   input  logic [WIDTH-1:0] push_data,
+  input  logic [KEY_W-1:0] hold_key,
   input  logic             pop,
   output logic             head_valid,
   output logic [WIDTH-1:0] head_data,
@@ -14,40 +20,69 @@ module slv_event_buffer #(
 );
 
   localparam int DEPTH = slv_pkg::EV_BUFFER_DEPTH;
-  localparam int POINTER_W = $clog2(DEPTH);
+  localparam int COUNT_W = $clog2(DEPTH) + 1;
 
   logic [DEPTH-1:0][WIDTH-1:0] slot;
-  logic [POINTER_W-1:0]        read_pointer;
-  logic [POINTER_W-1:0]        write_pointer;
-  logic [POINTER_W:0]          count;
+  logic [DEPTH-1:0][WIDTH-1:0] above;
+  logic [COUNT_W-1:0]          count;
+  logic [DEPTH-1:0]            held;
+  logic [DEPTH:0]              older_held;
+  logic [DEPTH-1:0]            select;
+  logic [DEPTH-1:0]            shift;
+  logic [COUNT_W-1:0]          write_index;
   logic                        push_accepted;
   logic                        pop_accepted;
 
-  assign head_valid = count != '0;
-  assign head_data = slot[read_pointer];
-  assign full = count == (POINTER_W + 1)'(DEPTH);
-  assign push_accepted = push && !full;
+  // oldest entry not held
+  assign older_held[0] = 1'b1;
+
+  for (genvar i = 0; i < DEPTH; i++) begin : g_select
+    assign held[i] = slot[i][KEY_W-1:0] == hold_key;
+    assign select[i] = count > COUNT_W'(i) && !held[i] && older_held[i];
+    assign older_held[i+1] = older_held[i] && held[i];
+  end
+
+  always_comb begin
+    head_data = '0;
+    for (int i = 0; i < DEPTH; i++) begin
+      head_data = head_data | (slot[i] & {WIDTH{select[i]}});
+    end
+  end
+
+  assign head_valid = select != '0;
   assign pop_accepted = pop && head_valid;
 
+  // A push into a full buffer is taken when an entry leaves in the same
+  // cycle, so four held edges at a window close leave room for an edge of
+  // the next window handed over at the grid point.
+  assign full = count == COUNT_W'(DEPTH) && !pop_accepted;
+  assign push_accepted = push && !full;
+
+  // Slots past the count may shift as well, because their contents are
+  // never read before a push overwrites them.
+  for (genvar i = 0; i < DEPTH; i++) begin : g_shift
+    assign shift[i] = pop_accepted && !older_held[i+1];
+  end
+
+  assign above = {slot[DEPTH-1], slot[DEPTH-1:1]};
+  assign write_index = count - COUNT_W'(pop_accepted);
+
+  // slots
   always_ff @(posedge clk) begin
-    if (push_accepted) begin
-      slot[write_pointer] <= push_data;
+    for (int i = 0; i < DEPTH; i++) begin
+      if (push_accepted && write_index == COUNT_W'(i)) begin
+        slot[i] <= push_data;
+      end else if (shift[i]) begin
+        slot[i] <= above[i];
+      end
     end
   end
 
   always_ff @(posedge clk) begin
     if (!reset_n || flush) begin
-      read_pointer <= '0;
-      write_pointer <= '0;
       count <= '0;
     end else begin
-      if (push_accepted) begin
-        write_pointer <= write_pointer + 1'b1;
-      end
-      if (pop_accepted) begin
-        read_pointer <= read_pointer + 1'b1;
-      end
-      count <= count + (POINTER_W + 1)'(push_accepted) - (POINTER_W + 1)'(pop_accepted);
+      count <= count + COUNT_W'(push_accepted) - COUNT_W'(pop_accepted);
     end
   end
 
diff --git a/rtl/slv_tile.sv b/rtl/slv_tile.sv
index 2980965..f9899be 100644
--- a/rtl/slv_tile.sv
+++ b/rtl/slv_tile.sv
@@ -228,6 +228,7 @@ module slv_tile
     .reset_n(reset_n),
     .run(run),
     .window_close(window_close),
+    .armed(armed),
     .substep(substep),
     .event_valid(event_valid),
     .event_data(event_data),
diff --git a/rtl/slv_apb_bank.sv b/rtl/slv_apb_bank.sv
index 8321f01..1562a90 100644
--- a/rtl/slv_apb_bank.sv
+++ b/rtl/slv_apb_bank.sv
@@ -1,14 +1,18 @@
 // Every APB transfer takes at least one wait state. ID and refused addresses
 // are answered here, and a core register is requested only when both ends of
-// the handshake are idle. A transfer fails at once while the core reset is
-// seen. The logic runs one pclk cycle behind its reset synchronizer, so a
-// transfer whose setup phase came before that is refused for lack of one.
+// the handshake are idle. The logic runs one pclk cycle behind its reset
+// synchronizer, so a transfer whose setup phase came before that is refused
+// for lack of one. The core reset reaches the state machine through two flops
+// only, and core_refused fails a core-register response at the port while
+// either copy of that reset is low.
 module slv_apb_bank
   import slv_pkg::*;
 (
   input  logic        pclk,
   input  logic        presetn_sync_n,
   input  logic        core_live_n,
+  output logic        core_live_sync_n,
+  output logic        core_refused,
 
   input  logic        apb_psel,
   input  logic        apb_penable,
@@ -75,6 +79,17 @@ module slv_apb_bank
     .out_sync(busy_sync)
   );
 
+  // core reset, a plain two-flop copy so that every flop below sees one value
+  slv_sync #(
+    .WIDTH(1),
+    .RESET_VALUE(1'b0)
+  ) u_core_live_sync (
+    .clk(pclk),
+    .rst_n(1'b1),
+    .in_async(core_live_n),
+    .out_sync(core_live_sync_n)
+  );
+
   assign handshake_idle = !request && !acknowledge_sync && !busy_sync;
 
   // address map
@@ -126,7 +141,7 @@ module slv_apb_bank
             state <= RESPOND;
             apb_pready <= 1'b1;
             apb_prdata <= CLUSTER_ID;
-          end else if (target == TARGET_NONE || !core_live_n) begin
+          end else if (target == TARGET_NONE || !core_live_sync_n) begin
             state <= RESPOND;
             apb_pready <= 1'b1;
             apb_pslverr <= 1'b1;
@@ -137,7 +152,7 @@ module slv_apb_bank
         end
 
         WAIT_CORE: begin
-          if (!core_live_n) begin
+          if (!core_live_sync_n) begin
             state <= RESPOND;
             request <= 1'b0;
             apb_pready <= 1'b1;
@@ -163,6 +178,10 @@ module slv_apb_bank
     end
   end
 
+  // A core reset that falls after the synchronizer's last sample still fails
+  // the response, so an acknowledge already on its way is not taken as success.
+  assign core_refused = apb_pready && target == TARGET_CORE && !(core_live_n && core_live_sync_n);
+
   // holding registers, stable while the request is high
   always_ff @(posedge pclk) begin
     if (state == IDLE && apb_psel && !apb_penable) begin
diff --git a/rtl/slv_cluster.sv b/rtl/slv_cluster.sv
index 51e208d..18879de 100644
--- a/rtl/slv_cluster.sv
+++ b/rtl/slv_cluster.sv
@@ -96,11 +96,16 @@ module slv_cluster
   logic        core_busy;
   logic [31:0] response_data;
   logic        response_error;
+  logic        bank_core_live_n;
+  logic        core_refused;
+  logic        bank_pslverr;
 
   slv_apb_bank u_apb_bank (
     .pclk(pclk),
     .presetn_sync_n(presetn_sync_n),
     .core_live_n(core_live_pclk_n),
+    .core_live_sync_n(bank_core_live_n),
+    .core_refused(core_refused),
     .apb_psel(apb_psel),
     .apb_penable(apb_penable),
     .apb_pwrite(apb_pwrite),
@@ -108,7 +113,7 @@ module slv_cluster
     .apb_pwdata(apb_pwdata),
     .apb_prdata(apb_prdata),
     .apb_pready(apb_pready),
-    .apb_pslverr(apb_pslverr),
+    .apb_pslverr(bank_pslverr),
     .request(request),
     .hold_address(hold_address),
     .hold_write(hold_write),
@@ -119,6 +124,12 @@ module slv_cluster
     .response_error(response_error)
   );
 
+  // A core-register response fails at the port as soon as the core reset is
+  // seen, like pr_valid and ev_ready. The read data is left as it is, so an
+  // APB master that samples the error low just as the reset asserts still
+  // takes the core's own answer.
+  assign apb_pslverr = bank_pslverr || core_refused;
+
   // events
   logic                 start_pulse;
   logic                 realign_pulse;
@@ -248,6 +259,7 @@ module slv_cluster
     .clk(clk),
     .rst_n(core_rst_n),
     .apb_live_n(apb_live_core_n),
+    .bank_core_live_n(bank_core_live_n),
     .request(request),
     .hold_address(hold_address),
     .hold_write(hold_write),
diff --git a/rtl/slv_core_regs.sv b/rtl/slv_core_regs.sv
index 8fc9a2c..6616a35 100644
--- a/rtl/slv_core_regs.sv
+++ b/rtl/slv_core_regs.sv
@@ -3,13 +3,16 @@
 // the access is performed, and the acknowledge is held until the request falls.
 // Accesses that need the SRAMs, the tiles or the loader wait here for their
 // result, so busy covers every access in progress, including one whose APB
-// side was reset. SRAM windows and loads are refused from a start word on.
+// side was reset. After a core reset busy stays high until the APB side has
+// seen that reset, so a request it raised before then is never performed.
+// SRAM windows and loads are refused from a start word on.
 module slv_core_regs
   import slv_pkg::*;
 (
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 apb_live_n,
+  input  logic                 bank_core_live_n,
 
   input  logic                 request,
   input  logic [11:0]          hold_address,
@@ -82,6 +85,8 @@ module slv_core_regs
 
   state_t         state;
   logic           request_sync;
+  logic           apb_live_sync_n;
+  logic           bank_core_live_sync_n;
   logic           armed;
   logic [11:0]    access_address;
   logic           access_write;
@@ -110,6 +115,7 @@ module slv_core_regs
   logic [31:0]    tile_read_data;
   logic [SUBSTEP_W-1:0] host_step;
   logic [SUBSTEP_W-1:0] last_host_substep;
+  logic           slot_open;
 
   // request crossing, reset high so a request is seen low before it counts
   slv_sync #(
@@ -122,10 +128,31 @@ module slv_core_regs
     .out_sync(request_sync)
   );
 
+  // APB reset, and the core reset as the APB side sees it
+  slv_sync #(
+    .WIDTH(1),
+    .RESET_VALUE(1'b0)
+  ) u_apb_live_sync (
+    .clk(clk),
+    .rst_n(1'b1),
+    .in_async(apb_live_n),
+    .out_sync(apb_live_sync_n)
+  );
+
+  slv_sync #(
+    .WIDTH(1),
+    .RESET_VALUE(1'b0)
+  ) u_bank_core_live_sync (
+    .clk(clk),
+    .rst_n(1'b1),
+    .in_async(bank_core_live_n),
+    .out_sync(bank_core_live_sync_n)
+  );
+
   always_ff @(posedge clk) begin
-    if (!rst_n || !apb_live_n) begin
+    if (!rst_n || !apb_live_sync_n || !bank_core_live_sync_n) begin
       armed <= 1'b0;
-    end else if (!request_sync) begin
+    end else if (!request_sync && !busy) begin
       armed <= 1'b1;
     end
   end
@@ -139,14 +166,13 @@ module slv_core_regs
   assign read_kind_bad = access_data != 32'd1 && access_data != 32'd2;
   assign item_bad = tile_item > 5'd2;
 
-  // access state
+  // Access state. The response keeps its value through a core reset, because
+  // an acknowledge sent before the reset may still be on its way to the bank.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= IDLE;
-      busy <= 1'b0;
+      busy <= 1'b1;
       acknowledge <= 1'b0;
-      response_error <= 1'b0;
-      response_data <= '0;
       prog_last <= PROG_LAST_RESET;
       stop_write <= 1'b0;
       stop_at_enable <= 1'b0;
@@ -180,7 +206,9 @@ module slv_core_regs
 
       case (state)
         IDLE: begin
-          if (armed && request_sync && apb_live_n) begin
+          if (!bank_core_live_sync_n) begin
+            busy <= 1'b0;
+          end else if (armed && request_sync && apb_live_sync_n) begin
             state <= EXECUTE;
             busy <= 1'b1;
           end
@@ -359,11 +387,18 @@ module slv_core_regs
     end
   end
 
-  // sub-step of the last host slot issued
+  // The tile takes its access in the first host slot issued after the cycle
+  // of its load-bus word, so only that slot's sub-step is kept.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      slot_open <= 1'b0;
       last_host_substep <= '0;
-    end else if (issue_host && issue_run) begin
+    end else if (state != WAIT_TILE) begin
+      slot_open <= 1'b0;
+    end else if (ld_valid) begin
+      slot_open <= 1'b1;
+    end else if (slot_open && issue_host && issue_run) begin
+      slot_open <= 1'b0;
       last_host_substep <= issue_substep;
     end
   end
diff --git a/rtl/slv_pkg.sv b/rtl/slv_pkg.sv
index 15a560c..205caf2 100644
--- a/rtl/slv_pkg.sv
+++ b/rtl/slv_pkg.sv
@@ -130,7 +130,7 @@ package slv_pkg;
   localparam int DROP_W = 16;
 
   // APB map
-  localparam logic [31:0] CLUSTER_ID = 32'h534C_5603;
+  localparam logic [31:0] CLUSTER_ID = 32'h534C_5604;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
diff --git a/rtl/slv_probe_fifo.sv b/rtl/slv_probe_fifo.sv
index 46f4ebc..2dd8d96 100644
--- a/rtl/slv_probe_fifo.sv
+++ b/rtl/slv_probe_fifo.sv
@@ -98,8 +98,19 @@ module slv_probe_fifo
     pr_data <= pr_ready ? word_if_taken : word_if_held;
   end
 
-  // pr_valid falls with the local reset synchronizer, ahead of the pipelined reset
-  assign pr_valid = out_valid && core_live_n;
+  // pr_valid falls with the local reset synchronizer, ahead of the pipelined
+  // reset. That reset reaches this FIFO two register stages after the
+  // synchronizer, so a reset shorter than a cycle could release the port
+  // before it has cleared out_valid. A two-stage copy of the synchronizer,
+  // kept here beside the port, holds pr_valid low until then, without the
+  // pipelined reset's wire from the spine on the port's path.
+  logic [1:0] live_delay;
+
+  always_ff @(posedge clk) begin
+    live_delay <= {live_delay[0], core_live_n};
+  end
+
+  assign pr_valid = out_valid && core_live_n && live_delay[1];
 
   // drop counter, saturating, one cycle behind the drops
   always_ff @(posedge clk) begin
