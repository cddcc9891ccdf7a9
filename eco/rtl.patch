diff -ruN a/rtl/oolong_pie.sv b/rtl/oolong_pie.sv
--- a/rtl/oolong_pie.sv
+++ b/rtl/oolong_pie.sv
@@ -96,6 +96,8 @@
   logic [TILES-1:0][LEG_W-1:0]       xbar_out_data;
   logic [TILES-1:0]                  xbar_in_valid;
   logic [TILES-1:0][LEG_W-1:0]       xbar_in_data;
+  logic [TILES-1:0]                  xbar_request;
+  logic [31:0]                       near_count;
 
   // ==========================================================================
   // Resets
@@ -135,6 +137,7 @@
     .broadcast_idle  (broadcast_idle),
     .pass_done       (pass_done),
     .load_pointer    (load_pointer),
+    .near_count      (near_count),
     .start           (start),
     .clear_start     (clear_start),
     .unload_start    (unload_start),
@@ -421,7 +424,16 @@
     .out_valid (xbar_out_valid),
     .out_data  (xbar_out_data),
     .in_valid  (xbar_in_valid),
-    .in_data   (xbar_in_data)
+    .in_data   (xbar_in_data),
+    .request   (xbar_request)
+  );
+
+  pie_near_counter u_near_counter (
+    .clk        (clk),
+    .rst_n      (rst_n_sync),
+    .start      (start),
+    .request    (xbar_request),
+    .near_count (near_count)
   );
 
   // ==========================================================================
diff -ruN a/rtl/pie_crossbar.sv b/rtl/pie_crossbar.sv
--- a/rtl/pie_crossbar.sv
+++ b/rtl/pie_crossbar.sv
@@ -11,7 +11,8 @@
   input  logic [TILES-1:0]            out_valid,
   input  logic [TILES-1:0][LEG_W-1:0] out_data,
   output logic [TILES-1:0]            in_valid,
-  output logic [TILES-1:0][LEG_W-1:0] in_data
+  output logic [TILES-1:0][LEG_W-1:0] in_data,
+  output logic [TILES-1:0]            request
 );
 
   localparam int LEG_INDEX_W = $clog2(TILES);
@@ -103,6 +104,9 @@
     end
   end
 
+  // Requests loaded into the center registers, for the near-pair count
+  assign request = is_request;
+
   // The switch register of a leg is clocked whenever a word may reach it,
   // which is known from the center registers long before the allocation.
   always_comb begin
diff -ruN a/rtl/pie_near_counter.sv b/rtl/pie_near_counter.sv
--- a/rtl/pie_near_counter.sv
+++ b/rtl/pie_near_counter.sv
@@ -0,0 +1,37 @@
+// ============================================================================
+// pie_near_counter.sv : count of near pairs taken by the crossbar
+// ============================================================================
+
+module pie_near_counter
+  import pie_pkg::*;
+(
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             start,
+  input  logic [TILES-1:0] request,
+  output logic [31:0]      near_count
+);
+
+  logic [3:0] taken;
+
+  // Population count of the center in-leg requests
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      taken <= '0;
+    end else begin
+      taken <= 4'($countones(request));
+    end
+  end
+
+  // Running count, cleared by the start of a run
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      near_count <= '0;
+    end else if (start) begin
+      near_count <= '0;
+    end else begin
+      near_count <= near_count + 32'(taken);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/pie_reg_port.sv b/rtl/pie_reg_port.sv
--- a/rtl/pie_reg_port.sv
+++ b/rtl/pie_reg_port.sv
@@ -25,6 +25,7 @@
   input  logic                  broadcast_idle,
   input  logic [7:0]            pass_done,
   input  logic [9:0]            load_pointer,
+  input  logic [31:0]           near_count,
   output logic                  start,
   output logic                  clear_start,
   output logic                  unload_start,
@@ -51,9 +52,10 @@
   localparam logic [REG_ADDR_W-1:0] ADDRESS_BOX_HI       = 12'h00C;
   localparam logic [REG_ADDR_W-1:0] ADDRESS_PASS_DONE    = 12'h010;
   localparam logic [REG_ADDR_W-1:0] ADDRESS_LOAD_PTR     = 12'h011;
+  localparam logic [REG_ADDR_W-1:0] ADDRESS_NEAR_COUNT   = 12'h012;
   localparam logic [REG_ADDR_W-1:0] ADDRESS_NARROW       = 12'h100;
   localparam logic [REG_ADDR_W-1:0] ADDRESS_NEAR         = 12'h200;
-  localparam logic [REG_DATA_W-1:0] ID_VALUE             = 32'h5049_4501;
+  localparam logic [REG_DATA_W-1:0] ID_VALUE             = 32'h5049_4502;
 
   logic                  request;
   logic                  acknowledge;
@@ -215,6 +217,7 @@
       ADDRESS_BOX_HI + 12'd2:    read_value[COORD_W-1:0] = box_hi[2];
       ADDRESS_PASS_DONE:         read_value[7:0] = pass_done;
       ADDRESS_LOAD_PTR:          read_value[9:0] = load_pointer;
+      ADDRESS_NEAR_COUNT:        read_value = near_count;
       default:                   read_value = '0;
     endcase
   end
