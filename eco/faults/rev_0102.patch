deliberate test bug: REV reads release 1.2

--- a/eco/eco3.patch
+++ b/eco/eco3.patch
@@ -32,7 +32,7 @@
      wire [15:0] revision;
  
 -    rev_ties #(.VALUE(16'h0102)) u_rev (
-+    rev_ties #(.VALUE(16'h0103)) u_rev (
++    rev_ties #(.VALUE(16'h0102)) u_rev (
          .value (revision)
      );
  
