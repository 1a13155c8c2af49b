deliberate test bug: REV reads release 1.1

--- a/eco/eco2.patch
+++ b/eco/eco2.patch
@@ -43,7 +43,7 @@
 +    // a change of metal layers alone can set it either way.
 +    wire [15:0] revision;
 +
-+    rev_ties #(.VALUE(16'h0102)) u_rev (
++    rev_ties #(.VALUE(16'h0101)) u_rev (
 +        .value (revision)
 +    );
 +
