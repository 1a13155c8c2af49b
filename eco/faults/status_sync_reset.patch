deliberate test bug: the status and core-reset synchronizers take the APB reset, as in release 1.2

--- a/eco/eco3.patch
+++ b/eco/eco3.patch
@@ -41,7 +41,7 @@
      synchronizer #(.WIDTH(1)) u_busy_sync (
          .clk (clk),
 -        .rst (rst),
-+        .rst (1'b0),
++        .rst (rst),
          .d   (core_busy),
          .q   (busy_synced)
      );
@@ -49,7 +49,7 @@
      synchronizer #(.WIDTH(1)) u_done_sync (
          .clk (clk),
 -        .rst (rst),
-+        .rst (1'b0),
++        .rst (rst),
          .d   (core_done),
          .q   (done_synced)
      );
@@ -57,7 +57,7 @@
      synchronizer #(.WIDTH(1)) u_fail_sync (
          .clk (clk),
 -        .rst (rst),
-+        .rst (1'b0),
++        .rst (rst),
          .d   (core_fail),
          .q   (fail_synced)
      );
@@ -66,7 +66,7 @@
      synchronizer #(.WIDTH(1)) u_core_reset_sync (
          .clk (clk),
 -        .rst (rst),
-+        .rst (1'b0),
++        .rst (rst),
          .d   (core_in_reset),
          .q   (core_reset_synced)
      );
