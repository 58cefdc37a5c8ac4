diff -ruN a/rtl/slv_core_regs.sv b/rtl/slv_core_regs.sv
--- a/rtl/slv_core_regs.sv
+++ b/rtl/slv_core_regs.sv
@@ -216,7 +216,7 @@
               end
 
               ADDR_PROG_LEN: begin
-                if (refuse_busy) begin
+                if (refuse_busy || access_data[7:0] < PROG_LAST_MIN) begin
                   response_error <= 1'b1;
                 end else begin
                   prog_last <= access_data[7:0];
diff -ruN a/rtl/slv_pkg.sv b/rtl/slv_pkg.sv
--- a/rtl/slv_pkg.sv
+++ b/rtl/slv_pkg.sv
@@ -130,7 +130,7 @@
   localparam int DROP_W = 16;
 
   // APB map
-  localparam logic [31:0] CLUSTER_ID = 32'h534C_5602;
+  localparam logic [31:0] CLUSTER_ID = 32'h534C_5603;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
@@ -153,5 +153,9 @@
   localparam logic [11:0] ADDR_TABLE_LOAD = 12'h054;
   localparam logic [11:0] ADDR_STOP_AT = 12'h058;
   localparam logic [7:0] PROG_LAST_RESET = 8'd31;
+  // Shortest program, as length minus one. HOST_STEP is taken when a tile's
+  // answer comes back, and a host slot issued within ten cycles after the
+  // performing one replaces its number.
+  localparam logic [7:0] PROG_LAST_MIN = 8'd10;
 
 endpackage
