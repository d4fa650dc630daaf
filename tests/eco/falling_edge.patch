Test change that no spare can take: a new register on the falling clock edge gates egress_tuser.

--- a/rtl/pgu_egress.sv
+++ b/rtl/pgu_egress.sv
@@ -48,6 +48,7 @@
   logic         head_valid;
   logic [124:0] head_data;
   logic         product_start;
+  logic         stall_seen;
 
   // Register the region's reset and enable copies at the east end
   // This copy takes both stall flags itself, so the ingress flag crosses the whole strip in one cycle and the
@@ -162,9 +163,14 @@
     end
   end
 
+  // Sample the stall on the falling edge
+  always_ff @(negedge clk) begin
+    stall_seen <= stall;
+  end
+
   // Drive the port
   assign egress_tvalid = head_valid;
-  assign egress_tuser = head_valid && product_start;
+  assign egress_tuser = head_valid && product_start && !stall_seen;
   assign egress_tlast = head_valid && head_data[124];
 
   always_comb begin
