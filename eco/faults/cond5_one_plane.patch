deliberate test bug: condition 5 reads plane 0 only

--- a/eco/eco1.patch
+++ b/eco/eco1.patch
@@ -96,7 +96,7 @@
      assign condition[3] = |(over_limit & pmask);
      assign condition[4] = |(arrfail_last & pmask);
 -    assign condition[7:5] = 3'b000;
-+    assign condition[5] = |(full_domain & pmask);
++    assign condition[5] = full_domain[0] & pmask[0];
 +    assign condition[7:6] = 2'b00;
  
      // Multi-cycle instructions
