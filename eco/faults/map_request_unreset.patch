deliberate test bug: the core registers' map read requests keep their value through a core reset

--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -237,7 +237,7 @@
             start_addr <= 8'd0;
             ucode_access <= 1'b0;
             ucode_write <= 1'b0;
-            map_rd_req <= 4'b0000;
+            ;
             map_rd_addr <= 6'd0;
         end else begin
             state <= next_state;
