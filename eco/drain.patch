diff -ru a/rtl/egress.v b/rtl/egress.v
--- a/rtl/egress.v
+++ b/rtl/egress.v
@@ -21,7 +21,8 @@
     output reg tx_first,
     output reg [7:0] tx_index,
     output reg [127:0] tx_data,
-    output reg [31:0] tx_count
+    output reg [31:0] tx_count,
+    output empty
 );
 
     localparam TURN = 12 / LANES;
@@ -149,4 +150,7 @@
     assign ring_out_valid = ring_valid_register & advance;
     assign tx_valid = transmit_valid_register & advance;
 
+    // no finished sweep in the line and no beat waiting in the port registers
+    assign empty = ~(|event_line) & ~ring_valid_register & ~transmit_valid_register;
+
 endmodule
diff -ru a/rtl/precoder_node.v b/rtl/precoder_node.v
--- a/rtl/precoder_node.v
+++ b/rtl/precoder_node.v
@@ -79,6 +79,7 @@
     wire [5:0] request_word;
     wire [1:0] request_cycle;
     wire pipeline_empty;
+    wire egress_empty;
     wire freeze;
     wire [LANES*60-1:0] lane_fields;
     wire [LANES*3-1:0] lane_hits;
@@ -179,6 +180,7 @@
         .head_index(head_index),
         .head_row(head_row),
         .head_memory(head_memory),
+        .egress_empty(egress_empty),
         .take(take),
         .take_sweep(take_sweep),
         .take_index(take_index),
@@ -316,7 +318,8 @@
         .tx_first(tx_first),
         .tx_index(tx_index),
         .tx_data(tx_data),
-        .tx_count(tx_count)
+        .tx_count(tx_count),
+        .empty(egress_empty)
     );
 
     // counters and load request across to pclk
diff -ru a/rtl/sweep_control.v b/rtl/sweep_control.v
--- a/rtl/sweep_control.v
+++ b/rtl/sweep_control.v
@@ -11,6 +11,7 @@
     input [7:0] head_index,
     input [7:0] head_row,
     input [1:0] head_memory,
+    input egress_empty,
     output reg take,
     output reg take_sweep,
     output reg [7:0] take_index,
@@ -42,7 +43,6 @@
     wire control_clock;
     reg [1:0] turn_cycle;
     reg [27:0] slot [0:SLOTS-1];
-    reg [4:0] idle_cycles;
     wire [27:0] current;
     wire deciding;
     wire finishing;
@@ -152,20 +152,14 @@
         end
     end
 
-    // drained once no slot has been busy for a whole loop
+    // drained once no slot is busy, no finished sweep waits to enter the egress line, and the line and the
+    // port registers hold no beat: every sweep has finished and sent its outputs
     always @(*) begin
         any_active = 1'b0;
         for (entry = 0; entry < SLOTS; entry = entry + 1)
             any_active = any_active | slot[entry][ACTIVE];
     end
 
-    always @(posedge control_clock) begin
-        if (reset | any_active)
-            idle_cycles <= 5'd0;
-        else if (idle_cycles != LOOP)
-            idle_cycles <= idle_cycles + 5'd1;
-    end
-
-    assign pipeline_empty = idle_cycles == LOOP;
+    assign pipeline_empty = ~any_active & ~finish & egress_empty;
 
 endmodule
