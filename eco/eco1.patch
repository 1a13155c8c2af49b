diff -ruN p10/model/scarban_model.sv p11/model/scarban_model.sv
--- a/model/scarban_model.sv	2026-12-26 10:53:12.714028308 +0000
+++ b/model/scarban_model.sv	2026-12-26 10:53:12.700217855 +0000
@@ -12,7 +12,7 @@
 
   typedef struct packed {
     bit [17:0] failbits;
-    bit [2:0]  flags;
+    bit [3:0]  flags;
     bit [6:0]  used;
     bit [63:0] pools;
   } results_t;
@@ -102,6 +102,10 @@
     int used;
     int pool [16];
 
+    // A domain's pool reached its spares at edge full_edge
+    bit     full;
+    longint full_edge;
+
     bit         launching;
     bit         launch_read;
     longint     launch_first;
@@ -150,6 +154,7 @@
       unrep_test  = 0;
       used        = 0;
       foreach (pool[d]) pool[d] = 0;
+      full        = 0;
       launching   = 0;
       checking    = 0;
       pending     = 0;
@@ -228,6 +233,11 @@
           address = domain * spares + pool[domain];
           pool[domain]++;
           used++;
+          // The pool count is written with the allocate stage, at e+2
+          if (pool[domain] == spares && !full) begin
+            full      = 1;
+            full_edge = e + 2;
+          end
           repaired[column]  = 1;
           map[address]      = {1'b1, count[column], page_block, 12'(column)};
           map_known[address] = 1;
@@ -267,6 +277,7 @@
       used       = 0;
       unrep_test = 0;
       foreach (pool[d]) pool[d] = 0;
+      full       = 0;
     endfunction
 
     // Contents survive a core reset only when the lane was idle
@@ -330,7 +341,7 @@
     function results_t results_now();
       results_t value;
       value.failbits = 18'(failbits);
-      value.flags    = {unrep_test, newrep_page, unrep_page};
+      value.flags    = {full, unrep_test, newrep_page, unrep_page};
       value.used     = 7'(used);
       for (int d = 0; d < 16; d++) value.pools[4*d +: 4] = 4'(pool_value(d));
       return value;
@@ -363,7 +374,12 @@
     endfunction
 
     function bit [31:0] flags_value();
-      return {29'b0, unrep_test, newrep_page, unrep_page};
+      return {28'b0, full, unrep_test, newrep_page, unrep_page};
+    endfunction
+
+    // FULL_DOMAIN as the sequencer sees it in a cycle
+    function bit full_domain(longint cycle);
+      return full && full_edge <= cycle;
     endfunction
 
     function bit [31:0] pool_value(int d);
@@ -509,6 +525,7 @@
           3'd2: holds |= lane[n].newrep_page;
           3'd3: holds |= (lane[n].failbits > int'(limit));
           3'd4: holds |= arrfail[n];
+          3'd5: holds |= lane[n].full_domain(now);
           default: ;
         endcase
       end
diff -ruN p10/rtl/bist_sequencer.v p11/rtl/bist_sequencer.v
--- a/rtl/bist_sequencer.v	2026-12-26 10:53:12.713009610 +0000
+++ b/rtl/bist_sequencer.v	2026-12-26 10:53:12.700559615 +0000
@@ -39,6 +39,7 @@
     input  wire [3:0]   results_final,
     input  wire [3:0]   unrep_page,
     input  wire [3:0]   newrep_page,
+    input  wire [3:0]   full_domain,
     input  wire [71:0]  failbits,
 
     output reg          arr_req,
@@ -112,7 +113,8 @@
     assign condition[2] = |(newrep_page & pmask);
     assign condition[3] = |(over_limit & pmask);
     assign condition[4] = |(arrfail_last & pmask);
-    assign condition[7:5] = 3'b000;
+    assign condition[5] = |(full_domain & pmask);
+    assign condition[7:6] = 2'b00;
 
     // Multi-cycle instructions
     wire clear_any = instruction[0] | instruction[1];
diff -ruN p10/rtl/core_regs.v p11/rtl/core_regs.v
--- a/rtl/core_regs.v	2026-12-26 10:53:12.713298250 +0000
+++ b/rtl/core_regs.v	2026-12-26 10:53:12.700691252 +0000
@@ -44,6 +44,7 @@
     input  wire [3:0]   unrep_test,
     input  wire [27:0]  used,
     input  wire [16*REPAIR_DOMAINS-1:0] pools,
+    input  wire [3:0]   full_domain,
     output reg  [3:0]   map_rd_req,
     output reg  [5:0]   map_rd_addr,
     input  wire [111:0] map_rd_data,
@@ -156,7 +157,7 @@
         if (hit_failbits)
             register_value = {14'd0, lane_failbits};
         if (hit_flags)
-            register_value = {29'd0, unrep_test[lane], newrep_page[lane], unrep_page[lane]};
+            register_value = {28'd0, full_domain[lane], unrep_test[lane], newrep_page[lane], unrep_page[lane]};
         if (hit_used)
             register_value = {25'd0, lane_used};
         if (hit_pool & pool_present)
diff -ruN p10/rtl/plane_lane.v p11/rtl/plane_lane.v
--- a/rtl/plane_lane.v	2026-12-26 10:53:12.713515116 +0000
+++ b/rtl/plane_lane.v	2026-12-26 10:53:12.700803763 +0000
@@ -42,6 +42,7 @@
     output wire         unrep_test,
     output wire [6:0]   used,
     output wire [4*REPAIR_DOMAINS-1:0] pools,
+    output wire         full_domain,
     output wire         clearing
 );
 
@@ -279,6 +280,7 @@
         .unrep_test    (unrep_test),
         .used          (used),
         .pools         (pools),
+        .full_domain   (full_domain),
         .queue_busy    (queue_busy),
         .clear_start   (clear_start & clear_maps),
         .clear_drive   (map_clear_drive),
diff -ruN p10/rtl/repair_alloc.v p11/rtl/repair_alloc.v
--- a/rtl/repair_alloc.v	2026-12-26 10:53:12.713563157 +0000
+++ b/rtl/repair_alloc.v	2026-12-26 10:53:12.705122370 +0000
@@ -30,6 +30,7 @@
     output reg         unrep_test,
     output reg  [6:0]  used,
     output wire [4*REPAIR_DOMAINS-1:0] pools,
+    output wire        full_domain,
     output wire        queue_busy,
 
     // clears
@@ -142,6 +143,18 @@
 
     assign pools = pool_count;
 
+    // Used-up domains
+    wire [DOMAINS-1:0] pool_full;
+
+    genvar g;
+    generate
+        for (g = 0; g < DOMAINS; g = g + 1) begin : g_pool_full
+            assign pool_full[g] = (pool_count[4*g +: 4] == SPARE_COUNT[3:0]);
+        end
+    endgenerate
+
+    assign full_domain = |pool_full;
+
     // Results
     always @(posedge clk) begin
         if (rst | clear_start)
diff -ruN p10/rtl/scarban_bist.v p11/rtl/scarban_bist.v
--- a/rtl/scarban_bist.v	2026-12-26 10:53:12.713649328 +0000
+++ b/rtl/scarban_bist.v	2026-12-26 10:53:12.701020769 +0000
@@ -150,6 +150,7 @@
     wire [3:0]  unrep_test;
     wire [27:0] used;
     wire [16*REPAIR_DOMAINS-1:0] pools;
+    wire [3:0]  full_domain;
     /* verilator lint_off UNUSEDSIGNAL */
     wire [3:0]  clearing;
     /* verilator lint_on UNUSEDSIGNAL */
@@ -228,6 +229,7 @@
         .unrep_test         (unrep_test),
         .used               (used),
         .pools              (pools),
+        .full_domain        (full_domain),
         .map_rd_req         (map_rd_req),
         .map_rd_addr        (map_rd_addr),
         .map_rd_data        (map_rd_data),
@@ -268,6 +270,7 @@
         .results_final  (results_final),
         .unrep_page     (unrep_page),
         .newrep_page    (newrep_page),
+        .full_domain    (full_domain),
         .failbits       (failbits),
         .arr_req        (arr_req),
         .arr_op         (arr_op),
@@ -318,6 +321,7 @@
         .unrep_test     (unrep_test[0]),
         .used           (used[6:0]),
         .pools          (pools[4*REPAIR_DOMAINS-1:0]),
+        .full_domain    (full_domain[0]),
         .clearing       (clearing[0]),
         .map_rd_data    (map_rd_data[27:0]),
         .map_rd_done    (map_rd_done[0])
@@ -353,6 +357,7 @@
         .unrep_test     (unrep_test[1]),
         .used           (used[13:7]),
         .pools          (pools[8*REPAIR_DOMAINS-1:4*REPAIR_DOMAINS]),
+        .full_domain    (full_domain[1]),
         .clearing       (clearing[1]),
         .map_rd_data    (map_rd_data[55:28]),
         .map_rd_done    (map_rd_done[1])
@@ -388,6 +393,7 @@
         .unrep_test     (unrep_test[2]),
         .used           (used[20:14]),
         .pools          (pools[12*REPAIR_DOMAINS-1:8*REPAIR_DOMAINS]),
+        .full_domain    (full_domain[2]),
         .clearing       (clearing[2]),
         .map_rd_data    (map_rd_data[83:56]),
         .map_rd_done    (map_rd_done[2])
@@ -423,6 +429,7 @@
         .unrep_test     (unrep_test[3]),
         .used           (used[27:21]),
         .pools          (pools[16*REPAIR_DOMAINS-1:12*REPAIR_DOMAINS]),
+        .full_domain    (full_domain[3]),
         .clearing       (clearing[3]),
         .map_rd_data    (map_rd_data[111:84]),
         .map_rd_done    (map_rd_done[3])
