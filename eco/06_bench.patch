diff --git a/model/tile.py b/model/tile.py
index e82b909..7d1faa3 100644
--- a/model/tile.py
+++ b/model/tile.py
@@ -271,7 +271,23 @@ class Tile:
                 if op.we:
                     self.writes.setdefault(cycle + 4, []).append((lane, op.d, result))
 
-        # event judge and buffer head
+        # buffer head: the oldest event not held for the next window leaves,
+        # so that held edges never stop the current window's edges behind them
+        for index, entry in enumerate(self.buffer):
+            tag = (entry >> 18) & 3
+            if tag == (self.window + 1) & 3:
+                continue
+            if tag == self.window & 3:
+                if index:
+                    self.coverage["passed held"] += 1
+                self._apply_event(entry)
+            else:
+                self._drop("stale")
+            self.buffer.pop(index)
+            break
+
+        # event judge, against the count after this cycle's pop, so a push into a
+        # full buffer is taken in a cycle in which an entry leaves
         enqueue = None
         if self.event_pin is not None:
             word_in = self.event_pin
@@ -285,22 +301,14 @@ class Tile:
                     self._drop("full")
                 else:
                     enqueue = word_in
-        if self.buffer:
-            head = self.buffer[0]
-            tag = (head >> 18) & 3
-            if tag == self.window & 3:
-                self._apply_event(head)
-                self.buffer.pop(0)
-            elif tag != (self.window + 1) & 3:
-                self._drop("stale")
-                self.buffer.pop(0)
+
         if enqueue is not None:
             self.buffer.append(enqueue)
 
         # end of cycle
         if step_in_r is not None:
-            # sub-step 0 takes v as 0, also after the counter wraps
-            if self.first_step or step_in_r % 65536 == 0:
+            # only the first sub-step of a run takes v as 0
+            if self.first_step:
                 self.first_step = False
                 self.voltage = 0
             else:
diff --git a/tb/slv_cluster_tb.sv b/tb/slv_cluster_tb.sv
index 4114ffd..65afc28 100644
--- a/tb/slv_cluster_tb.sv
+++ b/tb/slv_cluster_tb.sv
@@ -5,6 +5,7 @@ module slv_cluster_tb;
   localparam int MAX_PROBES = 8192;
   localparam int MAX_EVENTS = 8192;
   localparam int APB_WAIT_LIMIT = 4000;
+  int apb_wait_limit = APB_WAIT_LIMIT;
 
   // register map
   localparam logic [11:0] REG_ID = 12'h000;
@@ -28,7 +29,7 @@ module slv_cluster_tb;
   localparam logic [11:0] REG_TILE_CONFIG = 12'h050;
   localparam logic [11:0] REG_TABLE_LOAD = 12'h054;
   localparam logic [11:0] REG_STOP_AT = 12'h058;
-  localparam logic [31:0] ID_VALUE = 32'h534C_5603;
+  localparam logic [31:0] ID_VALUE = 32'h534C_5604;
 
   localparam int SRAM_MICROCODE = 0;
   localparam int SRAM_MAGNETIZING = 1;
@@ -145,6 +146,7 @@ module slv_cluster_tb;
                                                          "prog_len", "min_length"})
       limit_us = 160.0;
     if (name == "wrap") limit_us = 2500.0;
+    if (name == "host_step") limit_us = 400.0;
     if ($test$plusargs("apb_ns="))
       limit_us = 1000.0;
     #(limit_us * 1000.0);
@@ -281,7 +283,7 @@ module slv_cluster_tb;
 
   function automatic logic [27:0] directed_value(input int tile, input int sub, input int slot);
     if (slot == 0) return directed_base[tile] + 28'(sub + 1) * directed_increment[tile];
-    return (sub % 65536 == 0) ? 28'd0 : directed_voltage[tile];
+    return (sub == 0) ? 28'd0 : directed_voltage[tile];
   endfunction
 
   // The sub-step field wraps at 65,536. A tile's words follow its last taken
@@ -454,8 +456,8 @@ module slv_cluster_tb;
       error = apb_pslverr;
       waited++;
       if (apb_reset_seen || !presetn) abandoned = 1'b1;
-    end while (!abandoned && ready !== 1'b1 && waited < APB_WAIT_LIMIT);
-    if (waited >= APB_WAIT_LIMIT) fail($sformatf("APB transfer to %h never completed", address));
+    end while (!abandoned && ready !== 1'b1 && waited < apb_wait_limit);
+    if (waited >= apb_wait_limit) fail($sformatf("APB transfer to %h never completed", address));
     if (!abandoned && $isunknown(error)) fail($sformatf("apb_pslverr unknown at address %h", address));
     if (!abandoned && !write && !error && $isunknown(read_data))
       fail($sformatf("apb_prdata unknown at address %h", address));
@@ -2070,7 +2072,6 @@ module slv_cluster_tb;
   endtask
 
   // PROG_LEN against the minimum length, at rest, in a run and around both resets
-  localparam logic [31:0] ID_SECOND_ECO = 32'h534C_5603;
   localparam int MIN_PROG_LEN = 10;
 
   // both probe slots of the tiles in the mask, none of the others
@@ -2132,7 +2133,7 @@ module slv_cluster_tb;
     int origin;
     int last_step;
     bring_up();
-    expect_reg(REG_ID, ID_SECOND_ECO, "ID of the second ECO revision");
+    expect_reg(REG_ID, ID_VALUE, "ID of the third ECO revision");
 
     // every value below 10 is refused and leaves the reset value, then 10 and
     // 255 are taken and a refusal leaves each of them
@@ -2195,7 +2196,7 @@ module slv_cluster_tb;
     write_refused(REG_PROG_LEN, MIN_PROG_LEN - 1, "PROG_LEN 9 after the core resets");
     write_reg(REG_PROG_LEN, MIN_PROG_LEN);
     expect_reg(REG_PROG_LEN, MIN_PROG_LEN, "PROG_LEN 10 after the core resets");
-    expect_reg(REG_ID, ID_SECOND_ECO, "ID after both resets");
+    expect_reg(REG_ID, ID_VALUE, "ID after both resets");
   endtask
 
   // The sub-step counter through its wrap at the minimum length. Four tiles
@@ -2346,6 +2347,370 @@ module slv_cluster_tb;
     if (case_slots() != 2 * TILES) fail("case min_length leaves probe slots off");
   endtask
 
+  // A core reset pulse shorter than a clock cycle, between two clock edges,
+  // in a run with both probe slots of every tile on and pr_ready high. The
+  // pulse comes at each cycle from 8 before to 23 after the W boundary of
+  // sub-step 3, which the tiles reach at P(3) + 8, and no probe word may be
+  // offered until the next run sends one.
+  localparam int W_BOUNDARY = 8;
+
+  task automatic test_short_reset_probe();
+    int leaks;
+    bring_up();
+    directed_setup();
+    pr_mode = 0;
+    leaks = 0;
+    for (int position = -8; position < 24; position++) begin
+      int origin;
+      int taken;
+      real width;
+      real lead;
+      logic [31:0] status;
+      tile_config(int'(LD_ALL_TILES), 0, 32'h0000_3A34);
+      reset_probe_order();
+      start_at(cycle + 40, origin);
+      wait_cycle(origin + 3 * 32 + W_BOUNDARY + position);
+
+      // 20 to 100 ps, placed between the falling and the next rising edge
+      width = 0.001 * $urandom_range(20, 100);
+      lead = 0.001 * $urandom_range(0, 400);
+      #(lead);
+      taken = probe_taken;
+      rst_n = 1'b0;
+      #(width);
+      rst_n = 1'b1;
+      for (int c = 0; c < 100; c++) begin
+        @(posedge clk);
+        if (pr_valid !== 1'b0) begin
+          fail($sformatf("pr_valid %b with word %h, %0d edges after a %0.0f ps core reset %0d cycles from W", pr_valid,
+                         pr_data, c + 1, width * 1000.0, position));
+          leaks++;
+        end
+      end
+      @(negedge pclk);
+      apb_align();
+      read_reg(REG_STATUS, status);
+      if (status !== 32'd0) fail($sformatf("STATUS %h after a short core reset in a run", status));
+      if (probe_taken != taken)
+        fail($sformatf("%0d probe words taken after a core reset %0d cycles from W", probe_taken - taken, position));
+    end
+    $display("short core reset at 32 positions: %0d cycles with pr_valid high", leaks);
+  endtask
+
+  // A reset edge close to a sampling edge, where some flops of the handshake
+  // take the edge and the others take the reset. The zero-delay simulation
+  // cannot split them, so flops are held across the edge: request at the
+  // value it takes without rst_n, busy at the value it takes without presetn,
+  // or, with presetn just after the edge, state and armed at the values they
+  // had. Where a flop does not depend on the other domain's reset, the hold
+  // gives what it takes anyway, or a delay of one cycle.
+  // The sign-off runs take the netlist as dut, and the bench must not reach
+  // inside it there, so the holds are built only with SLV_WHITE_BOX defined.
+  // Without it the run fails, as a check that cannot run.
+`ifdef SLV_WHITE_BOX
+  localparam int SPLIT_WAIT_LIMIT = 200;
+
+  // A transfer after the reset must complete normally. PROG_LEN then holds
+  // one of the two values given. After a hang both resets free the bench.
+  task automatic split_recover(input logic [31:0] first, input logic [31:0] second, input string what);
+    logic [31:0] data;
+    bit error;
+    bit abandoned;
+    repeat (10) @(posedge pclk);
+    @(negedge pclk);
+    apb_align();
+    apb_access(1'b0, REG_PROG_LEN, 32'd0, data, error, abandoned);
+    if (error || abandoned || (data !== first && data !== second))
+      fail($sformatf("%s: PROG_LEN read after the reset gave %h, apb_pslverr %b", what, data, error));
+    if (errors != 0) begin
+      rst_n = 1'b0;
+      presetn = 1'b0;
+      repeat (20) @(posedge clk);
+      rst_n = 1'b1;
+      presetn = 1'b1;
+      repeat (6) @(posedge pclk);
+      @(negedge pclk);
+      apb_align();
+    end
+    write_reg(REG_PROG_LEN, 32'd20);
+    expect_reg(REG_PROG_LEN, 32'd20, {what, ": PROG_LEN after recovery"});
+  endtask
+
+  // rst_n falls just before the first pclk edge in WAIT_CORE
+  task automatic core_reset_split(input bit write, input string what);
+    logic [11:0] address;
+    logic [31:0] data;
+    bit error;
+    bit abandoned;
+    address = write ? REG_PROG_LEN : REG_STATUS;
+    fork
+      apb_access(write, address, 32'd40, data, error, abandoned);
+      begin
+        wait (dut.u_apb_bank.request === 1'b1);
+        #(pclk_ns - 0.001 * $urandom_range(50, 600));
+        rst_n = 1'b0;
+        force dut.u_apb_bank.request = 1'b1;
+        @(posedge pclk);
+        #0.1;
+        release dut.u_apb_bank.request;
+        repeat (40) @(posedge clk);
+        #0.37;
+        rst_n = 1'b1;
+      end
+    join
+    if (error !== 1'b1 || abandoned)
+      fail($sformatf("%s: transfer during the core reset gave apb_pslverr %b, abandoned %b", what, error, abandoned));
+    split_recover(32'd31, 32'd31, what);
+  endtask
+
+  // presetn falls next to the clk edge at which the core takes the request
+  task automatic apb_reset_split(input bit write, input bit hold_state, input string what);
+    logic [11:0] address;
+    logic [31:0] data;
+    bit error;
+    bit abandoned;
+    address = write ? REG_PROG_LEN : REG_STATUS;
+    fork
+      apb_access(write, address, 32'd40, data, error, abandoned);
+      begin
+        wait (dut.u_core_regs.request_sync === 1'b1);
+        #(period_ns - 0.001 * $urandom_range(50, 600));
+        if (dut.u_core_regs.state != dut.u_core_regs.IDLE || dut.u_core_regs.armed !== 1'b1)
+          fail({what, ": bench stimulus: the core is not armed and idle before the edge"});
+        if (hold_state) begin
+          force dut.u_core_regs.state = dut.u_core_regs.IDLE;
+          force dut.u_core_regs.armed = 1'b1;
+          @(posedge clk);
+          #0.05;
+          presetn = 1'b0;
+          release dut.u_core_regs.state;
+          release dut.u_core_regs.armed;
+        end else begin
+          presetn = 1'b0;
+          force dut.u_core_regs.busy = 1'b1;
+          @(posedge clk);
+          #0.05;
+          release dut.u_core_regs.busy;
+        end
+        #25.0;
+        presetn = 1'b1;
+      end
+    join
+    if (!abandoned) fail($sformatf("%s: transfer did not see presetn", what));
+    repeat (3) @(posedge pclk);
+    split_recover(32'd20, write ? 32'd40 : 32'd20, what);
+  endtask
+
+  task automatic test_reset_split();
+    bring_up();
+    write_reg(REG_PROG_LEN, 32'd20);
+    apb_wait_limit = SPLIT_WAIT_LIMIT;
+    core_reset_split(1'b0, "STATUS read, rst_n before a pclk edge");
+    core_reset_split(1'b1, "PROG_LEN write, rst_n before a pclk edge");
+    apb_reset_split(1'b0, 1'b0, "STATUS read, presetn before a clk edge");
+    apb_reset_split(1'b1, 1'b0, "PROG_LEN write, presetn before a clk edge");
+    apb_reset_split(1'b0, 1'b1, "STATUS read, presetn after a clk edge");
+    apb_reset_split(1'b1, 1'b1, "PROG_LEN write, presetn after a clk edge");
+    apb_wait_limit = APB_WAIT_LIMIT;
+  endtask
+`else
+  task automatic test_reset_split();
+    fail("reset_split holds flops inside the cluster and needs the bench built with SLV_WHITE_BOX defined");
+  endtask
+`endif
+
+  // HOST_STEP with two host slots close together across the end of the
+  // sub-step. Lane 2 counts entry 10 up in the row five before the first
+  // slot, so a host read in either slot sees its own sub-step plus a
+  // constant. Lane 1 adds entry 12 into entry 13 in the row four after the
+  // first slot, so the sum after the stop tells the sub-step in which a host
+  // write to entry 12 was performed.
+  localparam int HS_COUNTER = 10;
+  localparam int HS_INCREMENT = 11;
+  localparam int HS_WRITTEN = 12;
+  localparam int HS_SUM = 13;
+
+  int hs_length;
+  int hs_slots[2];
+  int hs_counter_row;
+  int hs_sum_row;
+
+  // Which slot performed each access, for the record only, from the tile pins
+  // of the west half: a register word on ld_* is taken by the first op_host
+  // at least one cycle later. The data of the access confirms the sub-step.
+  int pin_row = 0;
+  bit pin_waiting = 1'b0;
+  int pin_step = -1;
+  int pin_slot_row = -1;
+
+`ifdef SLV_WHITE_BOX
+  always @(posedge clk) begin
+    if (dut.u_tile_0.op_step === 1'b1) pin_row = 0;
+    else pin_row++;
+    if (pin_waiting && dut.u_tile_0.op_host === 1'b1 && dut.u_tile_0.op_run === 1'b1) begin
+      pin_waiting = 1'b0;
+      pin_step = int'(dut.u_tile_0.op_substep);
+      pin_slot_row = pin_row;
+    end
+    if (dut.u_tile_0.ld_valid === 1'b1 && dut.u_tile_0.ld_kind <= LD_RF_READ && dut.u_tile_0.ld_tile < 4'(TILES))
+      pin_waiting = 1'b1;
+  end
+`endif
+
+  // counter updates seen by a read performed in row r of sub-step s
+  function automatic int counter_seen(input int s, input int r);
+    int seen;
+    seen = 0;
+    for (int j = 0; j <= s + 1; j++) if (j * hs_length + hs_counter_row + 5 <= s * hs_length + r) seen++;
+    return seen;
+  endfunction
+
+  // adds, in a run of the given sub-steps, that see a write performed in row r of sub-step s
+  function automatic int sum_seen(input int s, input int r, input int substeps);
+    int seen;
+    seen = 0;
+    for (int j = 0; j < substeps; j++) if (j * hs_length + hs_sum_row >= s * hs_length + r + 5) seen++;
+    return seen;
+  endfunction
+
+  task automatic host_step_run(input int length, input int first_slot, input int second_slot);
+    int origin;
+    int substeps;
+    int phase;
+    int reads;
+    int read_wrong;
+    int write_wrong;
+    int write_step[TILES];
+    int write_first[TILES];
+    int write_last[TILES];
+    int write_pin_step[TILES];
+    int performed_in[2];
+    int pin_differs;
+    string what;
+    what = $sformatf("HOST_STEP at %0d microwords, host slots %0d and %0d", length, first_slot, second_slot);
+    hs_length = length;
+    hs_slots = '{first_slot, second_slot};
+    hs_counter_row = (first_slot + length - 5) % length;
+    hs_sum_row = (first_slot + 4) % length;
+
+    set_apb_clock(1'b1);
+    for (int row = 0; row < length; row++) begin
+      logic [19:0] lanes[3];
+      lanes = '{20'd0, 20'd0, 20'd0};
+      if (row == hs_sum_row) lanes[1] = lane_op(OP_ADD, HS_SUM, HS_WRITTEN, HS_SUM, 1'b1);
+      if (row == hs_counter_row) lanes[2] = lane_op(OP_ADD, HS_COUNTER, HS_INCREMENT, HS_COUNTER, 1'b1);
+      sram_write(SRAM_MICROCODE, row, microword(lanes[0], lanes[1], lanes[2], row == first_slot || row == second_slot));
+    end
+    write_reg(REG_PROG_LEN, length - 1);
+    for (int t = 0; t < TILES; t++) begin
+      tile_write(t, HS_COUNTER, 28'd0);
+      tile_write(t, HS_INCREMENT, 28'd1);
+      tile_write(t, HS_WRITTEN, 28'd0);
+      tile_write(t, HS_SUM, 28'd0);
+    end
+    set_apb_clock(1'b0);
+
+    // one write to each tile, each after two reads, at phases spread over the sub-step
+    reset_probe_order();
+    start_at(cycle + 40, origin);
+    wait_cycle(origin + 2 * length);
+    phase = $urandom_range(0, length - 1);
+    reads = 0;
+    read_wrong = 0;
+    write_wrong = 0;
+    performed_in = '{0, 0};
+    pin_differs = 0;
+    for (int t = 0; t < TILES; t++) begin
+      for (int k = 0; k < 3; k++) begin
+        int first;
+        int target;
+        int low;
+        int high;
+        int performed;
+        logic [31:0] value;
+        logic [31:0] step;
+        write_reg(REG_TILE_ADDR, {19'd0, 5'(k < 2 ? HS_COUNTER : HS_WRITTEN), 4'd0, 4'(t)});
+        target = origin + length * ((cycle - origin) / length + 1) + phase;
+        phase = $urandom_range(0, length - 1);
+        wait_cycle(target);
+        first = cycle;
+        pin_slot_row = -1;
+        if (k < 2) write_reg(REG_TILE_READ, 32'd1);
+        else write_reg(REG_TILE_WDATA, 32'd1);
+        foreach (hs_slots[i]) if (pin_slot_row == hs_slots[i]) performed_in[i]++;
+        read_reg(REG_HOST_STEP, step);
+        low = (first - origin) / length - 1;
+        high = (cycle - origin) / length + 1;
+        if (k == 2) begin
+          write_pin_step[t] = pin_step;
+          write_step[t] = int'(step);
+          write_first[t] = low;
+          write_last[t] = high;
+          continue;
+        end
+
+        // the counter value names the sub-step of the slot that read it
+        read_reg(REG_TILE_RDATA, value);
+        reads++;
+        performed = -1;
+        for (int s = low; s <= high; s++) begin
+          foreach (hs_slots[i]) if (counter_seen(s, hs_slots[i]) == int'(value)) performed = s;
+        end
+        if (performed >= 0 && pin_step != performed % 65536) pin_differs++;
+        if (performed < 0) begin
+          fail($sformatf("%s: tile %0d counter %0d read near sub-steps %0d to %0d", what, t, value, low, high));
+        end else if (step !== 32'(performed % 65536)) begin
+          fail($sformatf("%s: HOST_STEP %0d after a read performed in sub-step %0d", what, step, performed));
+          read_wrong++;
+        end
+      end
+    end
+
+    // stop a few sub-steps on, then the sums tell where the writes landed
+    substeps = (cycle - origin) / length + 3;
+    event_plan[origin + length * (substeps - 1) + 2] = WORD_STOP;
+    wait_cycle(origin + length * substeps);
+    wait_stopped(what);
+    expect_reg(REG_SUBSTEP, substeps, {what, ": SUBSTEP after the stop"});
+    set_apb_clock(1'b1);
+    for (int t = 0; t < TILES; t++) begin
+      logic [27:0] sum;
+      int performed;
+      tile_read(t, HS_SUM, sum);
+      performed = -1;
+      for (int s = write_first[t]; s <= write_last[t]; s++) begin
+        foreach (hs_slots[i]) if (sum_seen(s, hs_slots[i], substeps) == int'(sum)) performed = s;
+      end
+      if (performed >= 0 && write_pin_step[t] != performed % 65536) pin_differs++;
+      if (performed < 0) begin
+        fail($sformatf("%s: tile %0d sum %0d after a write near sub-steps %0d to %0d", what, t, sum, write_first[t],
+                       write_last[t]));
+      end else if (write_step[t] != performed % 65536) begin
+        fail($sformatf("%s: HOST_STEP %0d after a write to tile %0d performed in sub-step %0d", what, write_step[t],
+                       t, performed));
+        write_wrong++;
+      end
+    end
+    set_apb_clock(1'b0);
+    $display("%s: HOST_STEP wrong after %0d of %0d reads and %0d of %0d writes", what, read_wrong, reads, write_wrong,
+             TILES);
+`ifdef SLV_WHITE_BOX
+    $display("%s: slot of row %0d performed %0d accesses, row %0d %0d, pin record off the data %0d times", what,
+             first_slot, performed_in[0], second_slot, performed_in[1], pin_differs);
+`endif
+  endtask
+
+  task automatic test_host_step();
+    bring_up();
+    host_step_run(32, 0, 31);
+    host_step_run(32, 5, 27);
+    host_step_run(11, 0, 10);
+    host_step_run(11, 3, 8);
+    host_step_run(40, 0, 39);
+    host_step_run(40, 4, 35);
+    host_step_run(256, 0, 255);
+  endtask
+
   // run selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2387,6 +2752,9 @@ module slv_cluster_tb;
       "event_stall": test_event_stall();
       "realign": test_realign();
       "wrap": test_wrap();
+      "short_reset_probe": test_short_reset_probe();
+      "reset_split": test_reset_split();
+      "host_step": test_host_step();
       default: fail({"unknown test ", test_name});
     endcase
     repeat (20) @(posedge clk);
diff --git a/tb/slv_tile_tb.sv b/tb/slv_tile_tb.sv
index 448909f..02b0abe 100644
--- a/tb/slv_tile_tb.sv
+++ b/tb/slv_tile_tb.sv
@@ -336,7 +336,10 @@ module slv_tile_tb;
   // sequencer playback
   // Microword j of sub-step n is presented in cycle n*length + j. One sub-step of
   // HOLD words with op_step low follows, then op_run falls. Negative cycles run
-  // with op_run low so that events can be sent before the start.
+  // with op_run low so that events can be sent before the start. The sub-step
+  // numbers on op_substep start at substep_base and wrap at 65,536.
+  int substep_base = 0;
+
   task automatic play(input int length, input int substeps, input int first);
     int next_event = 0;
     step_pin.delete();
@@ -359,14 +362,17 @@ module slv_tile_tb;
         op_step <= (j == 0);
         op_host <= program_words[j][UWORD_HOST_BIT];
         op_lane <= program_words[j][OP_W-1:0];
-        op_substep <= n[15:0];
-        if (j == 0) step_pin[n] = cycle;
+        op_substep <= 16'(substep_base + n);
+        if (j == 0) begin
+          step_pin[substep_base + n] = cycle;
+          step_pin[(substep_base + n) % 65536] = cycle;
+        end
       end else begin
         op_run <= 1'b1;
         op_step <= 1'b0;
         op_host <= 1'b0;
         op_lane <= '0;
-        op_substep <= substeps[15:0];
+        op_substep <= 16'(substep_base + substeps);
       end
       if (next_event < event_total && $signed(event_plan[next_event][63:32]) == k) begin
         evt_valid <= 1'b1;
@@ -1288,6 +1294,232 @@ module slv_tile_tb;
     for (int i = 0; i < 24; i++) detector_boundary(int'($urandom_range(0, 126)) - 63, int'($urandom_range(0, 126)) - 63);
   endtask
 
+  // Gate events in window grid terms: window, pin cycle within the window at
+  // the cluster (P(n) + offset), leg, level and edge time. The tile pins see
+  // the cluster's window n cycle P(n) + offset at n*L + offset + 1.
+  typedef struct {
+    int window;
+    int offset;
+    int tag;
+    bit leg;
+    bit level;
+    int edge_time;
+  } grid_event_t;
+
+  grid_event_t grid_events[$];
+
+  function automatic void grid_event(input int window, input int offset, input int tag, input bit leg,
+                                     input bit level, input int edge_time);
+    grid_event_t entry;
+    entry.window = window;
+    entry.offset = offset;
+    entry.tag = tag;
+    entry.leg = leg;
+    entry.level = level;
+    entry.edge_time = edge_time;
+    grid_events.push_back(entry);
+  endfunction
+
+  // v of each window by the averager rule, both legs low at the start
+  function automatic logic [27:0] window_voltage(input int window);
+    bit level[2];
+    int high[2];
+    level = '{1'b0, 1'b0};
+    for (int w = 0; w <= window; w++) begin
+      high[0] = level[0] ? 64 : 0;
+      high[1] = level[1] ? 64 : 0;
+      foreach (grid_events[i]) begin
+        if (grid_events[i].tag != w || grid_events[i].level == level[grid_events[i].leg]) continue;
+        if (grid_events[i].level) high[grid_events[i].leg] += 64 - grid_events[i].edge_time;
+        else high[grid_events[i].leg] -= 64 - grid_events[i].edge_time;
+        level[grid_events[i].leg] = grid_events[i].level;
+      end
+    end
+    return 28'((high[0] - high[1]) * 65536);
+  endfunction
+
+  // One run with the window voltage in a probed entry, every event counted
+  task automatic held_event_run(input int length, input int substeps, input string what);
+    grid_event_t order[$];
+    apply_reset(2);
+    idle(2);
+    configure(0, 32'h0000_003A);
+    configure(1, 32'h0);
+    clear_plans();
+    program_words[2] = microword(lane_op(OP_MULV, 0, 5, 26, 1'b1), 20'd0, 20'd0, 1'b0);
+    order = grid_events;
+    order.sort() with (item.window * length + item.offset);
+    foreach (order[i]) begin
+      if (order[i].offset > length - 8) fail($sformatf("%s: event past the counted part of its window", what));
+      event_plan[event_total++] = {32'(order[i].window * length + order[i].offset + 1), ld_id, order[i].leg,
+                                   order[i].level, 6'(order[i].edge_time), 2'(order[i].tag), 18'd0};
+    end
+    expected_probes = {};
+    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd0, 28'd0});
+    for (int n = 1; n < substeps - 1; n++) expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'(n), window_voltage(n - 1)});
+    probe_limit = substeps - 1;
+    probes_expected = 1'b1;
+    probe_latency = '{-1, -1};
+    play(length, substeps, 0);
+    idle(8);
+    if (expected_probes.size() != 0) fail($sformatf("%s: %0d probe words missing", what, expected_probes.size()));
+    probes_expected = 1'b0;
+    expect_status(32'd0, {what, ": no event dropped"});
+    grid_events.delete();
+  endtask
+
+  // Edges for the next window wait in the buffer while the other leg's edges
+  // for the current window, sent after them, are counted.
+  task automatic test_held_events();
+    ld_id = 4'd8;
+    apply_reset(3);
+    idle(2);
+    load_directed_entries();
+
+    // one leg's next-window edge ahead of the other leg's edge
+    grid_event(2, 1, 2, 1'b0, 1'b1, 10);
+    grid_event(2, 2, 3, 1'b0, 1'b0, 20);
+    grid_event(2, 30, 2, 1'b1, 1'b1, 40);
+    held_event_run(64, 7, "leg A held ahead of leg B, 64 microwords");
+
+    // two held edges, the other leg's last edge in the last counted cycle
+    grid_event(2, 0, 2, 1'b0, 1'b1, 5);
+    grid_event(2, 1, 2, 1'b0, 1'b0, 12);
+    grid_event(2, 3, 3, 1'b0, 1'b1, 8);
+    grid_event(2, 5, 3, 1'b0, 1'b0, 40);
+    grid_event(2, 20, 2, 1'b1, 1'b1, 30);
+    grid_event(2, 56, 2, 1'b1, 1'b0, 50);
+    grid_event(3, 4, 3, 1'b1, 1'b1, 61);
+    held_event_run(64, 7, "two edges of leg A held, 64 microwords");
+
+    // leg B held ahead of leg A, in two windows running
+    grid_event(2, 1, 2, 1'b1, 1'b1, 3);
+    grid_event(2, 4, 3, 1'b1, 1'b0, 10);
+    grid_event(2, 9, 2, 1'b0, 1'b1, 20);
+    grid_event(2, 24, 2, 1'b0, 1'b0, 60);
+    grid_event(3, 2, 3, 1'b0, 1'b1, 15);
+    grid_event(3, 5, 4, 1'b1, 1'b1, 33);
+    grid_event(3, 24, 3, 1'b0, 1'b0, 50);
+    grid_event(4, 0, 4, 1'b0, 1'b1, 1);
+    held_event_run(32, 7, "leg B held ahead of leg A, 32 microwords");
+
+    // edges of both legs held, with a current edge between them
+    grid_event(2, 2, 2, 1'b0, 1'b1, 4);
+    grid_event(2, 8, 2, 1'b1, 1'b1, 10);
+    grid_event(2, 12, 3, 1'b0, 1'b0, 1);
+    grid_event(2, 30, 2, 1'b1, 1'b0, 40);
+    grid_event(2, 40, 3, 1'b1, 1'b1, 20);
+    grid_event(2, 45, 3, 1'b0, 1'b1, 50);
+    grid_event(3, 5, 3, 1'b1, 1'b0, 60);
+    held_event_run(64, 7, "both legs held, 64 microwords");
+
+    // four held edges, and an edge for the window after handed over at the
+    // grid point, while the buffer is still full
+    grid_event(2, 2, 3, 1'b0, 1'b1, 10);
+    grid_event(2, 4, 3, 1'b1, 1'b1, 30);
+    grid_event(2, 6, 3, 1'b0, 1'b0, 20);
+    grid_event(2, 8, 3, 1'b1, 1'b0, 40);
+    grid_event(3, 0, 4, 1'b0, 1'b1, 5);
+    held_event_run(32, 7, "four edges held and one at the grid point, 32 microwords");
+
+    // random legal traffic, each leg sending the next window's edges early at random
+    random_held_events(32, 20);
+    random_held_events(64, 20);
+  endtask
+
+  typedef struct {
+    int tag;
+    bit level;
+    int edge_time;
+  } leg_edge_t;
+
+  // Up to two edges per leg and window, each leg's edges in time order. In
+  // window n every remaining edge for window n is sent, and a leg may send
+  // its edges for window n+1 after them. The first edge of a window may come
+  // at the grid point, where it may meet four edges still leaving the buffer.
+  task automatic random_held_events(input int length, input int windows);
+    leg_edge_t pending_edges[2][$];
+    bit level[2];
+    level = '{1'b0, 1'b0};
+    for (int w = 0; w < windows; w++) begin
+      for (int leg = 0; leg < 2; leg++) begin
+        int count;
+        int first_time;
+        count = $urandom_range(0, 2);
+        first_time = $urandom_range(0, 62);
+        for (int e = 0; e < count; e++) begin
+          leg_edge_t entry;
+          entry.tag = w;
+          level[leg] = !level[leg];
+          entry.level = level[leg];
+          entry.edge_time = (e == 0) ? first_time : $urandom_range(first_time + 1, 63);
+          pending_edges[leg].push_back(entry);
+        end
+      end
+    end
+
+    for (int n = 0; n < windows; n++) begin
+      leg_edge_t send_order[2][$];
+      int offset;
+      for (int leg = 0; leg < 2; leg++) begin
+        bit early;
+        early = 1'($urandom_range(0, 1));
+        while (pending_edges[leg].size() > 0
+               && (pending_edges[leg][0].tag == n || (early && pending_edges[leg][0].tag == n + 1)))
+          send_order[leg].push_back(pending_edges[leg].pop_front());
+      end
+      offset = -1;
+      while (send_order[0].size() + send_order[1].size() > 0) begin
+        int leg;
+        leg_edge_t entry;
+        if (send_order[0].size() == 0) leg = 1;
+        else if (send_order[1].size() == 0) leg = 0;
+        else leg = $urandom_range(0, 1);
+        entry = send_order[leg].pop_front();
+        offset += $urandom_range(1, 3);
+        grid_event(n, offset, entry.tag, 1'(leg), entry.level, entry.edge_time);
+      end
+    end
+    held_event_run(length, windows + 2, $sformatf("random traffic, %0d microwords", length));
+  endtask
+
+  // The sub-step numbered 0 after the counter's wrap takes window 65,535's v,
+  // and only the first sub-step of the run takes 0.
+  task automatic test_wrap_voltage();
+    ld_id = 4'd5;
+    apply_reset(3);
+    idle(2);
+    load_directed_entries();
+    configure(0, 32'h0000_003A);
+
+    // leg A high while stopped, so every window's v is +1.0
+    @(negedge clk);
+    evt_valid <= 1'b1;
+    evt_data <= {ld_id, 1'b0, 1'b1, 6'd0, 2'd0, 18'd0};
+    @(negedge clk);
+    evt_valid <= 1'b0;
+    idle(4);
+
+    clear_plans();
+    program_words[2] = microword(20'd0, lane_op(OP_MULV, 0, 5, 26, 1'b1), 20'd0, 1'b0);
+    expected_probes = {};
+    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd65533, 28'd0});
+    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd65534, 28'h0400000});
+    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd65535, 28'h0400000});
+    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd0, 28'h0400000});
+    expected_probes.push_back({ld_id, 1'b0, 15'd0, 16'd1, 28'h0400000});
+    probe_limit = 65536;
+    probes_expected = 1'b1;
+    probe_latency = '{-1, -1};
+    substep_base = 65533;
+    play(11, 6, 0);
+    substep_base = 0;
+    idle(8);
+    if (expected_probes.size() != 0) fail($sformatf("%0d probe words across the wrap missing", expected_probes.size()));
+    probes_expected = 1'b0;
+    expect_entry(26, 28'h0400000, "v after the wrap");
+  endtask
+
   // run selection
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1302,6 +1534,8 @@ module slv_tile_tb;
       "load": test_load();
       "detector": test_detector();
       "reset": test_reset();
+      "held_events": test_held_events();
+      "wrap_voltage": test_wrap_voltage();
       "workload", "ops", "events", "host", "dcm": run_case(test_name);
       default: fail({"unknown test ", test_name});
     endcase
diff --git a/tests/test_model.py b/tests/test_model.py
index e05c729..b7b2c0c 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -178,7 +178,7 @@ def test_min_length_case():
     assert all(tile.drops == 0 for tile in case.model.tiles)
 
 
-def test_voltage_zero_after_wrap():
+def test_voltage_after_wrap():
     program = Program(11)
     program.put(0, 0, "MULV", b=1, d=2)
     words = program.assemble()
@@ -198,4 +198,61 @@ def test_voltage_zero_after_wrap():
     fields = [(word >> 28) & 0xFFFF for word in tile.probes]
     values = [word & 0xFFFFFFF for word in tile.probes]
     assert fields == [65533, 65534, 65535, 0, 1]
-    assert values == [0, 1 << 22, 1 << 22, 0, 1 << 22]
+    assert values == [0, 1 << 22, 1 << 22, 1 << 22, 1 << 22]
+
+
+def test_current_window_passes_held_event():
+    program = Program(64)
+    program.put(2, 0, "MULV", b=1, d=2)
+    words = program.assemble()
+    tile = Tile(0)
+    tile.load_register(1, 0x10000)
+    tile.configure(0, probe_item(2, 0, enable1=False))
+
+    # leg A's edge for window 3 is held while leg B's edge for window 2 follows
+    rise_a = (1 << 26) | (10 << 20) | (2 << 18)
+    fall_a = (20 << 20) | (3 << 18)
+    rise_b = (1 << 27) | (1 << 26) | (40 << 20) | (2 << 18)
+    events = {2 * 64 + 2: rise_a, 2 * 64 + 3: fall_a, 2 * 64 + 31: rise_b}
+    for cycle in range(7 * 64 + 8):
+        substep, row = divmod(cycle, 64)
+        if substep < 6:
+            tile.tick(words[row], False, row == 0, True, substep, events.get(cycle))
+        else:
+            tile.tick(run=True)
+    values = [word & 0xFFFFFFF for word in tile.probes]
+    assert values[3] == (54 - 24) << 16
+    assert values[4] == ((20 - 64) << 16) & 0xFFFFFFF
+    assert tile.drops == 0
+
+
+def test_full_buffer_takes_push_when_head_leaves():
+    program = Program(32)
+    program.put(2, 0, "MULV", b=1, d=2)
+    words = program.assemble()
+    tile = Tile(0)
+    tile.load_register(1, 0x10000)
+    tile.configure(0, probe_item(2, 0, enable1=False))
+
+    # four edges for window 3 wait in window 2, and an edge for window 4
+    # arrives in the first cycle of window 3, as the first of them leaves
+    def edge(leg, level, time, window):
+        return (leg << 27) | (level << 26) | (time << 20) | (window << 18)
+
+    events = {
+        2 * 32 + 3: edge(0, 1, 10, 3),
+        2 * 32 + 5: edge(1, 1, 30, 3),
+        2 * 32 + 7: edge(0, 0, 20, 3),
+        2 * 32 + 9: edge(1, 0, 40, 3),
+        3 * 32 + 1: edge(0, 1, 5, 0),
+    }
+    for cycle in range(9 * 32 + 8):
+        substep, row = divmod(cycle, 32)
+        if substep < 8:
+            tile.tick(words[row], False, row == 0, True, substep, events.get(cycle))
+        else:
+            tile.tick(run=True)
+    values = [word & 0xFFFFFFF for word in tile.probes]
+    assert tile.drops == 0
+    assert values[4] == (10 - 10) << 16
+    assert values[5] == (64 - 5) << 16
