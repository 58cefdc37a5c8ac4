diff -ruN a/rtl/slv_apb_bank.sv b/rtl/slv_apb_bank.sv
--- a/rtl/slv_apb_bank.sv
+++ b/rtl/slv_apb_bank.sv
@@ -84,7 +84,7 @@
       case (hold_address)
         ADDR_CTRL, ADDR_PROG_LEN, ADDR_EV_DROP, ADDR_PR_DROP, ADDR_SRAM_ADDR, ADDR_SRAM_WLO,
         ADDR_SRAM_WHI, ADDR_SRAM_READ, ADDR_TILE_ADDR, ADDR_TILE_WDATA, ADDR_TILE_READ,
-        ADDR_TILE_CONFIG, ADDR_TABLE_LOAD: target = TARGET_CORE;
+        ADDR_TILE_CONFIG, ADDR_TABLE_LOAD, ADDR_STOP_AT: target = TARGET_CORE;
         default: target = TARGET_NONE;
       endcase
     end else begin
@@ -92,7 +92,7 @@
         ADDR_ID: target = TARGET_ID;
         ADDR_STATUS, ADDR_PROG_LEN, ADDR_SUBSTEP, ADDR_HOST_STEP, ADDR_EV_DROP, ADDR_PR_DROP,
         ADDR_SRAM_ADDR, ADDR_SRAM_WLO, ADDR_SRAM_RLO, ADDR_SRAM_RHI, ADDR_TILE_ADDR,
-        ADDR_TILE_RDATA: target = TARGET_CORE;
+        ADDR_TILE_RDATA, ADDR_STOP_AT: target = TARGET_CORE;
         default: target = TARGET_NONE;
       endcase
     end
diff -ruN a/rtl/slv_cluster.sv b/rtl/slv_cluster.sv
--- a/rtl/slv_cluster.sv
+++ b/rtl/slv_cluster.sv
@@ -152,6 +152,8 @@
   // sequencer
   logic [7:0]           prog_last;
   logic                 stop_write;
+  logic                 stop_at_enable;
+  logic [SUBSTEP_W-1:0] stop_at_substep;
   logic                 seq_running;
   logic                 seq_start_pending;
   logic [SUBSTEP_W-1:0] seq_substep;
@@ -173,6 +175,8 @@
     .realign_pulse(realign_pulse),
     .stop_event(stop_event),
     .stop_write(stop_write),
+    .stop_at_enable(stop_at_enable),
+    .stop_at_substep(stop_at_substep),
     .command_ignored(command_ignored),
     .prog_last(prog_last),
     .running(seq_running),
@@ -254,6 +258,8 @@
     .response_error(response_error),
     .prog_last(prog_last),
     .stop_write(stop_write),
+    .stop_at_enable(stop_at_enable),
+    .stop_at_substep(stop_at_substep),
     .seq_running(seq_running),
     .seq_start_pending(seq_start_pending),
     .seq_substep(seq_substep),
diff -ruN a/rtl/slv_core_regs.sv b/rtl/slv_core_regs.sv
--- a/rtl/slv_core_regs.sv
+++ b/rtl/slv_core_regs.sv
@@ -22,6 +22,8 @@
 
   output logic [7:0]           prog_last,
   output logic                 stop_write,
+  output logic                 stop_at_enable,
+  output logic [SUBSTEP_W-1:0] stop_at_substep,
   input  logic                 seq_running,
   input  logic                 seq_start_pending,
   input  logic [SUBSTEP_W-1:0] seq_substep,
@@ -147,6 +149,8 @@
       response_data <= '0;
       prog_last <= PROG_LAST_RESET;
       stop_write <= 1'b0;
+      stop_at_enable <= 1'b0;
+      stop_at_substep <= '0;
       ev_drop_clear <= 1'b0;
       pr_drop_clear <= 1'b0;
       microcode_enable <= 1'b0;
@@ -202,6 +206,7 @@
               ADDR_SRAM_RHI: response_data <= sram_read_high;
               ADDR_TILE_ADDR: response_data <= {19'd0, tile_item, 4'd0, tile_number};
               ADDR_TILE_RDATA: response_data <= tile_read_data;
+              ADDR_STOP_AT: response_data <= {15'd0, stop_at_enable, stop_at_substep};
               default: response_error <= 1'b1;
             endcase
           end else begin
@@ -218,6 +223,15 @@
                 end
               end
 
+              ADDR_STOP_AT: begin
+                if (refuse_busy) begin
+                  response_error <= 1'b1;
+                end else begin
+                  stop_at_enable <= access_data[16];
+                  stop_at_substep <= access_data[15:0];
+                end
+              end
+
               ADDR_EV_DROP: ev_drop_clear <= 1'b1;
 
               ADDR_PR_DROP: pr_drop_clear <= 1'b1;
diff -ruN a/rtl/slv_pkg.sv b/rtl/slv_pkg.sv
--- a/rtl/slv_pkg.sv
+++ b/rtl/slv_pkg.sv
@@ -130,7 +130,7 @@
   localparam int DROP_W = 16;
 
   // APB map
-  localparam logic [31:0] CLUSTER_ID = 32'h534C_5601;
+  localparam logic [31:0] CLUSTER_ID = 32'h534C_5602;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
@@ -151,6 +151,7 @@
   localparam logic [11:0] ADDR_TILE_RDATA = 12'h04C;
   localparam logic [11:0] ADDR_TILE_CONFIG = 12'h050;
   localparam logic [11:0] ADDR_TABLE_LOAD = 12'h054;
+  localparam logic [11:0] ADDR_STOP_AT = 12'h058;
   localparam logic [7:0] PROG_LAST_RESET = 8'd31;
 
 endpackage
diff -ruN a/rtl/slv_sequencer.sv b/rtl/slv_sequencer.sv
--- a/rtl/slv_sequencer.sv
+++ b/rtl/slv_sequencer.sv
@@ -4,7 +4,8 @@
 // that fires the first fetch of the next sub-step so that its first microword
 // reaches the tile pins exactly D - 1 cycles after its grid point. A realign or
 // a stop lets the sub-step in progress finish, and the SRAM is lent to the APB
-// windows whenever no sub-step is being fetched.
+// windows whenever no sub-step is being fetched. A STOP_AT match ends the run at
+// the last word of the matching sub-step, as a stop seen during it would.
 module slv_sequencer
   import slv_pkg::*;
 (
@@ -15,6 +16,8 @@
   input  logic                       realign_pulse,
   input  logic                       stop_event,
   input  logic                       stop_write,
+  input  logic                       stop_at_enable,
+  input  logic [SUBSTEP_W-1:0]       stop_at_substep,
   output logic                       command_ignored,
   input  logic [7:0]                 prog_last,
 
@@ -54,6 +57,7 @@
   logic                   fire;
   logic                   last_word;
   logic                   stop_now;
+  logic                   stop_at_match;
   logic                   end_of_run;
   logic                   idle_after;
   logic                   sram_enable;
@@ -71,7 +75,8 @@
   assign fire = waiting && countdown == '0 && !fetching && !realign_accept && !stop_any;
   assign last_word = fetching && pc == prog_last;
   assign stop_now = stop_any && !fetching;
-  assign end_of_run = last_word && (stop_request || stop_any);
+  assign stop_at_match = stop_at_enable && substep == stop_at_substep;
+  assign end_of_run = last_word && (stop_request || stop_any || stop_at_match);
   assign idle_after = last_word && (waiting || realign_accept);
 
   always_ff @(posedge clk) begin
