Test change: egress_tuser marks the total as well as the first result, and reset_ahead sets the first-result flag.

--- a/rtl/pgu_egress.sv
+++ b/rtl/pgu_egress.sv
@@ -155,7 +155,7 @@
   // The flag follows the beats as they leave, so it runs on the free clock like the FIFO and changes only
   // on a transfer. A total leaving sets it, and a result leaving clears it.
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset || reset_ahead) begin
       product_start <= 1'b1;
     end else if (pop) begin
       product_start <= head_data[124];
@@ -163,8 +163,9 @@
   end
 
   // Drive the port
+  // TUSER marks the total as well as the first result, so a product of one tuple has it on both beats.
   assign egress_tvalid = head_valid;
-  assign egress_tuser = head_valid && product_start;
+  assign egress_tuser = head_valid && (product_start || head_data[124]);
   assign egress_tlast = head_valid && head_data[124];
 
   always_comb begin
