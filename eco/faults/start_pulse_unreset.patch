deliberate test bug: the core registers' start pulse to the sequencer keeps its value through a core reset

--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -233,7 +233,7 @@
         if (rst) begin
             state <= IDLE;
             ack <= 1'b0;
-            start <= 1'b0;
+            ;
             start_addr <= 8'd0;
             ucode_access <= 1'b0;
             ucode_write <= 1'b0;
