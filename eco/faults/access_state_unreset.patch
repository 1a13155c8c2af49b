deliberate test bug: the core registers' access sequence keeps its state through a core reset

--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -231,7 +231,7 @@
 
     always @(posedge clk) begin
         if (rst) begin
-            state <= IDLE;
+            ;
             ack <= 1'b0;
             start <= 1'b0;
             start_addr <= 8'd0;
