diff -ru a/rtl/apb_registers.v b/rtl/apb_registers.v
--- a/rtl/apb_registers.v
+++ b/rtl/apb_registers.v
@@ -65,14 +65,19 @@
     reg [31:0] read_value;
 
     // crossings from clk
-    synchronizer compute_reset_synchronizer (
+    // these two have no reset, so that they still follow the clk side through a pclk reset
+    synchronizer #(
+        .RESETTABLE(0)
+    ) compute_reset_synchronizer (
         .clk(pclk),
         .reset(reset),
         .data_in(compute_reset),
         .data_out(compute_reset_sync)
     );
 
-    synchronizer load_acknowledge_synchronizer (
+    synchronizer #(
+        .RESETTABLE(0)
+    ) load_acknowledge_synchronizer (
         .clk(pclk),
         .reset(reset),
         .data_in(load_acknowledge),
@@ -118,8 +123,9 @@
     // load handshake
     assign load_busy = load_request_flag | load_acknowledge_sync;
 
+    // a pclk reset leaves the request up, because the clk side may be taking it already
     always @(posedge pclk) begin
-        if (reset | compute_reset_sync)
+        if (compute_reset_sync)
             load_request_flag <= 1'b0;
         else if (start_accepted)
             load_request_flag <= 1'b1;
@@ -127,13 +133,9 @@
             load_request_flag <= 1'b0;
     end
 
-    // the fields are cleared a cycle after the request falls, because the clk side may take them until its
-    // synchronized copy of the request falls too. that takes three clk cycles at most, well inside one pclk cycle.
+    // no reset, because the clk side may take the fields until its copy of the request falls
     always @(posedge pclk) begin
-        if (reset & ~load_request_flag) begin
-            request_first <= 5'd0;
-            request_count <= 5'd0;
-        end else if (start_accepted) begin
+        if (start_accepted) begin
             request_first <= config_first;
             request_count <= config_count;
         end
diff -ru a/rtl/synchronizer.v b/rtl/synchronizer.v
--- a/rtl/synchronizer.v
+++ b/rtl/synchronizer.v
@@ -1,5 +1,6 @@
 module synchronizer #(
-    parameter WIDTH = 1
+    parameter WIDTH = 1,
+    parameter RESETTABLE = 1
 ) (
     input clk,
     input reset,
@@ -11,7 +12,7 @@
     reg [WIDTH-1:0] second_stage;
 
     always @(posedge clk) begin
-        if (reset) begin
+        if (reset & (RESETTABLE != 0)) begin
             first_stage <= {WIDTH{1'b0}};
             second_stage <= {WIDTH{1'b0}};
         end else begin
