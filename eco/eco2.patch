diff -ruN pa/model/scarban_model.sv pb/model/scarban_model.sv
--- a/model/scarban_model.sv
+++ b/model/scarban_model.sv
@@ -5,6 +5,9 @@
   localparam int COLUMNS = 4096;
   localparam int ENTRIES = 64;
 
+  // Release 1.2 in REV, major number in [15:8] and minor in [7:0]
+  localparam bit [15:0] REVISION = 16'h0102;
+
   typedef enum int {SEQ_IDLE, SEQ_EXEC, SEQ_REQUEST, SEQ_HOLD, SEQ_WAIT} seq_state_t;
 
   // Cycles of result history kept for reads that overlap a page
@@ -674,6 +677,13 @@
     function bit [31:0] arrfail_value();
       return {27'b0, arrfail_sticky, arrfail};
     endfunction
+
+    // REV is answered on the APB side, in a core reset too. A write of any PSTRB ends with
+    // PSLVERR and changes nothing. Returns PSLVERR.
+    function bit rev_access(bit write, output bit [31:0] data);
+      data = write ? 32'd0 : {16'd0, REVISION};
+      return write;
+    endfunction
   endclass
 
 endpackage
diff -ruN pa/rtl/apb_bridge.v pb/rtl/apb_bridge.v
--- a/rtl/apb_bridge.v
+++ b/rtl/apb_bridge.v
@@ -1,4 +1,4 @@
-// APB4 completer in the APB clock domain. CTRL, STATUS and address errors are answered
+// APB4 completer in the APB clock domain. CTRL, STATUS, REV and address errors are answered
 // without wait states, and every other register is reached through a four-phase request to
 // the core with the address and write data held until the acknowledge returns. The core's
 // status levels and its stop toggle cross on their own synchronizers.
@@ -50,6 +50,15 @@
     reg        irq_enable;
     reg        irq;
 
+    // Release number
+    // Each bit is a tie cell with one of the other value beside it, so that
+    // a change of metal layers alone can set it either way.
+    wire [15:0] revision;
+
+    rev_ties #(.VALUE(16'h0102)) u_rev (
+        .value (revision)
+    );
+
     // Crossings from the core
     wire ack_synced;
     wire busy_synced;
@@ -104,6 +113,7 @@
     wire [9:0] word = paddr[11:2];
     wire hit_ctrl = (word == 10'd0);
     wire hit_status = (word == 10'd1);
+    wire hit_rev = (word == 10'd6);
     wire hit_local = hit_ctrl | hit_status;
     wire hit_core = ((paddr[11:10] == 2'b00) & (word >= 10'd2) & (word <= 10'd5))
                   | (paddr[11:10] == 2'b01)
@@ -117,6 +127,7 @@
     // has refilled. The stop edge detector waits for settle[2] because stop_seen lags one
     // more cycle, and it ignores the toggle while the core is in reset (the reset clears it).
     wire accept = (state == IDLE) & psel & settle[1];
+    wire rev_read = accept & hit_rev & ~pwrite;
     wire local_write = accept & hit_local & pwrite & pstrb[0];
     wire stop_event = settle[2] & (stop_synced ^ stop_seen) & ~core_reset_synced;
     wire irq_clear = local_write & hit_status & pwdata[3];
@@ -181,6 +192,14 @@
                 default:
                     state <= IDLE;
             endcase
+
+            // A REV read completes as an address error does, but with the release
+            // number and without the error. Writes keep their PSLVERR. The override
+            // follows the case so that release 1.1's logic stays whole beneath it.
+            if (rev_read) begin
+                prdata[15:0] <= revision;
+                pslverr <= 1'b0;
+            end
         end
     end
 
diff -ruN pa/rtl/rev_ties.v pb/rtl/rev_ties.v
--- a/rtl/rev_ties.v
+++ b/rtl/rev_ties.v
@@ -0,0 +1,10 @@
+// Release number as constant nets, replaced by the kit's tie cells in synthesis
+module rev_ties #(
+    parameter [15:0] VALUE = 16'h0000
+) (
+    output wire [15:0] value
+);
+
+    assign value = VALUE;
+
+endmodule
diff -ruN pa/tb/scarban_bist_tb.sv pb/tb/scarban_bist_tb.sv
--- a/tb/scarban_bist_tb.sv
+++ b/tb/scarban_bist_tb.sv
@@ -14,9 +14,10 @@
   localparam int REPAIR_DOMAINS = 8;
 `define SCARBAN_DUT_PARAMETERS
 `endif
-  // Spares of a domain and read beats of a domain
-  localparam int DOMAIN_SPARES = 64 / REPAIR_DOMAINS;
-  localparam int DOMAIN_BEATS  = 1024 / REPAIR_DOMAINS;
+  // Spares, read beats and columns of a domain
+  localparam int DOMAIN_SPARES  = 64 / REPAIR_DOMAINS;
+  localparam int DOMAIN_BEATS   = 1024 / REPAIR_DOMAINS;
+  localparam int DOMAIN_COLUMNS = 4096 / REPAIR_DOMAINS;
 
   localparam bit [11:0] CTRL     = 12'h000;
   localparam bit [11:0] STATUS   = 12'h004;
@@ -24,6 +25,7 @@
   localparam bit [11:0] SEQ      = 12'h00C;
   localparam bit [11:0] ADDR     = 12'h010;
   localparam bit [11:0] ARRFAIL  = 12'h014;
+  localparam bit [11:0] REV      = 12'h018;
   localparam bit [11:0] UCODE    = 12'h400;
   localparam bit [11:0] MAP      = 12'h800;
   localparam bit [11:0] FAILBITS = 12'hC00;
@@ -437,8 +439,8 @@
     error     = apb_response_error;
     aborted   = apb_response_aborted;
     waits     = apb_response_waits;
-    // CTRL and STATUS complete in their first access cycle once the bridge is out of reset
-    if (!aborted && address[11:3] == 0 && waits != 0 &&
+    // CTRL, STATUS and REV complete in their first access cycle once the bridge is out of reset
+    if (!aborted && (address[11:3] == 0 || address[11:2] == REV[11:2]) && waits != 0 &&
         u_apb.setup_time > apb_reset_rise + 3.0 * apb_period)
       fail($sformatf("APB-side register %03h took %0d wait states", address, waits));
   endtask
diff -ruN pa/tb/scarban_bist_tests.svh pb/tb/scarban_bist_tests.svh
--- a/tb/scarban_bist_tests.svh
+++ b/tb/scarban_bist_tests.svh
@@ -90,14 +90,14 @@
     for (int round = 0; round < 4; round++) queue_round(round);
   endtask
 
-  // Round n reads block 0x024 + n on all planes but n, with eight faulty columns in every
-  // domain, then programs plane n with block 0x0AB at once. Even rounds spread the columns
-  // (four of the last domain's in beat 1,023). Odd rounds put them at the end of even domains
-  // and the start of odd ones, so sixteen grants in four beats fill the queue twelve deep.
+  // Round n reads block 0x024 + n on all planes but n, with S faulty columns in every domain,
+  // then programs plane n with block 0x0AB at once. Even rounds spread the columns (four of the
+  // last domain's in beat 1,023). Odd rounds put them at the end of even domains and the start
+  // of odd ones, so 2S grants in S/2 beats fill the queue 2S - S/2 deep (twelve at D = 8).
   task automatic queue_round(input int skip);
     bit [11:0] block;
     bit [3:0]  readers;
-    int        picked [8];
+    int        picked [DOMAIN_SPARES];
     int        offset;
     bit        fresh;
     block   = 12'h024 + 12'(skip);
@@ -106,16 +106,16 @@
     for (int n = 0; n < 4; n++) begin
       if (n == skip) continue;
       for (int d = 0; d < REPAIR_DOMAINS; d++) begin
-        for (int i = 0; i < 8; i++) begin
+        for (int i = 0; i < DOMAIN_SPARES; i++) begin
           do begin
-            if (skip % 2 == 1) offset = (d % 2 == 0) ? 504 + i : i;
-            else if (d == REPAIR_DOMAINS - 1 && i < 4) offset = 508 + i;
-            else offset = random_range(0, 511);
+            if (skip % 2 == 1) offset = (d % 2 == 0) ? DOMAIN_COLUMNS - DOMAIN_SPARES + i : i;
+            else if (d == REPAIR_DOMAINS - 1 && i < 4) offset = DOMAIN_COLUMNS - 4 + i;
+            else offset = random_range(0, DOMAIN_COLUMNS - 1);
             fresh  = 1;
             for (int j = 0; j < i; j++) if (picked[j] == offset) fresh = 0;
           end while (!fresh);
           picked[i] = offset;
-          add_fault(n, 4'd3, 0, 0, block, 12'(512 * d + offset), random_word() | 32'h1);
+          add_fault(n, 4'd3, 0, 0, block, 12'(DOMAIN_COLUMNS * d + offset), random_word() | 32'h1);
         end
       end
     end
@@ -154,8 +154,8 @@
 
   // Reads against map writes and result changes. One read page per round holds eight bursts of
   // grants about 128 beats apart, and then every lane's map is cleared on its own. Each lane has
-  // a burst of eight grants in one domain, which starts from an empty queue, and a burst of
-  // sixteen across a domain boundary, which keeps the queue busy for sixteen edges. A read of the
+  // a burst of S grants in one domain, which starts from an empty queue, and a burst of 2S
+  // across a domain boundary, which keeps the queue busy for 2S edges. A read of the
   // entry being written arrives around the first queued write of the short burst, the last
   // queued write of the long one, and the first and last write of the lane's map clear (entries 0
   // and 63). The command latency moves the lanes one core cycle a round against apb_clk, and the
@@ -168,13 +168,22 @@
   localparam int      EDGE_READ_LOOP   = 100;
   localparam int      EDGE_READ_SPAN   = 48;
 
-  // Bursts in page order, short and long in turn. The long ones lie in domains 2n and 2n+1 of
-  // lane n. Lane 1's short burst in domain 0 holds the first grants of its page.
+  // Bursts in page order, short and long in turn. A short one starts at its beat. A long one
+  // starts S columns before the domain boundary at its beat, 256n + 128 for lane n. Lane 1's
+  // short burst in domain 0 holds the first grants of its page.
   localparam int EDGE_BURST_LANE [8] = '{1, 0, 3, 1, 0, 2, 2, 3};
-  localparam int EDGE_BURST_BEAT [8] = '{40, 126, 269, 382, 525, 638, 781, 894};
+  localparam int EDGE_BURST_BEAT [8] = '{40, 128, 269, 384, 525, 640, 781, 896};
 
   function automatic int burst_grants(int i);
-    return (i % 2 == 1) ? 16 : 8;
+    return (i % 2 == 1) ? 2 * DOMAIN_SPARES : DOMAIN_SPARES;
+  endfunction
+
+  function automatic int burst_column(int i);
+    return 4 * EDGE_BURST_BEAT[i] - ((i % 2 == 1) ? DOMAIN_SPARES : 0);
+  endfunction
+
+  function automatic int burst_beat(int i);
+    return burst_column(i) / 4;
   endfunction
 
   // Per case and lane, against the setup edge minus the write edge: o for the entry before the
@@ -229,13 +238,19 @@
   endtask
 
   // Beat b is sampled at page + 4 + b, its grants reach USED two edges later, and its entries
-  // are written one an edge from the third. A burst's first entry is 8 * domain.
+  // are written one an edge from the third. A burst's first entry is S times its domain.
   function automatic int burst_entry(int i, bit last);
-    return 8 * (EDGE_BURST_BEAT[i] / 128) + (last ? burst_grants(i) - 1 : 0);
+    return DOMAIN_SPARES * (burst_beat(i) / DOMAIN_BEATS) + (last ? burst_grants(i) - 1 : 0);
   endfunction
 
   function automatic longint burst_write(longint page, int i, bit last);
-    return page + 7 + EDGE_BURST_BEAT[i] + (last ? burst_grants(i) - 1 : 0);
+    return page + 7 + burst_beat(i) + (last ? burst_grants(i) - 1 : 0);
+  endfunction
+
+  function automatic bit burst_holds(int n, int entry);
+    for (int i = 0; i < 8; i++)
+      if (EDGE_BURST_LANE[i] == n && entry >= burst_entry(i, 0) && entry <= burst_entry(i, 1)) return 1;
+    return 0;
   endfunction
 
   // Steps 0 to 15 read around the bursts (two reads a burst in the result rounds), steps 16
@@ -276,7 +291,7 @@
             0: address = FAILBITS;
             1: address = FLAGS;
             2: address = USED;
-            default: address = POOL + 12'(4 * (EDGE_BURST_BEAT[i] / 128));
+            default: address = POOL + 12'(4 * (burst_beat(i) / DOMAIN_BEATS));
           endcase
           // The first grants reach USED on the edge before the first write
           address    += 12'(128 * n);
@@ -347,12 +362,14 @@
     clear_faults();
     for (int i = 0; i < 8; i++)
       for (int c = 0; c < burst_grants(i); c++)
-        add_fault(EDGE_BURST_LANE[i], 4'd3, 0, 0, 12'h070, 12'(4 * EDGE_BURST_BEAT[i] + c), 32'h1);
+        add_fault(EDGE_BURST_LANE[i], 4'd3, 0, 0, 12'h070, 12'(burst_column(i) + c), 32'h1);
     // Entries 0 and 63 of every lane hold grants before its clear
-    for (int n = 0; n < 3; n++)
-      for (int c = 0; c < 8; c++) add_fault(n, 4'd3, 0, 0, 12'h070, 12'(3840 + c), 32'h1);
-    for (int n = 2; n < 4; n++)
-      for (int c = 0; c < 8; c++) add_fault(n, 4'd3, 0, 0, 12'h070, 12'(16 + c), 32'h1);
+    for (int n = 0; n < 4; n++)
+      if (!burst_holds(n, 63))
+        for (int c = 0; c < DOMAIN_SPARES; c++) add_fault(n, 4'd3, 0, 0, 12'h070, 12'(3840 + c), 32'h1);
+    for (int n = 0; n < 4; n++)
+      if (!burst_holds(n, 0))
+        for (int c = 0; c < DOMAIN_SPARES; c++) add_fault(n, 4'd3, 0, 0, 12'h070, 12'(16 + c), 32'h1);
     foreach (edge_read_marks[k, n, i]) edge_read_marks[k][n][i] = ".";
     load_edge_read_program();
     set_irq_enable(1);
@@ -766,17 +783,17 @@
 
   // Every PSLVERR case, register details and the instruction set
   task automatic test_apb_errors();
-    bit [11:0] unmapped [12];
-    bit [11:0] read_only [10];
+    bit [11:0] unmapped [11];
+    bit [11:0] read_only [11];
     bit [3:0]  strobes [6];
     bit [11:0] running_reads [3];
     bit [31:0] value;
     power_on();
     run_program("clear_all");
 
-    unmapped  = '{12'h018, 12'h01C, 12'h0FC, 12'h3FC, 12'hC0C, 12'hC3C, 12'hC8C, 12'hD0C,
-                  12'hDBC, 12'hE00, 12'hE7C, 12'hFFC};
-    read_only = '{SEQ, ADDR, ARRFAIL, MAP, 12'hBFC, 12'hC80, 12'hD04, 12'hD88, 12'hC40, 12'hDFC};
+    unmapped  = '{12'h01C, 12'h0FC, 12'h3FC, 12'hC0C, 12'hC3C, 12'hC8C, 12'hD0C, 12'hDBC,
+                  12'hE00, 12'hE7C, 12'hFFC};
+    read_only = '{REV, SEQ, ADDR, ARRFAIL, MAP, 12'hBFC, 12'hC80, 12'hD04, 12'hD88, 12'hC40, 12'hDFC};
     strobes   = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hE};
     running_reads = '{FAILBITS, MAP + 12'h300, POOL + 12'h01C};
 
@@ -787,7 +804,7 @@
 
     // Every other word outside the map
     for (int address = 0; address < 4096; address += 4) begin
-      if (address < 12'h018 || (address >= 12'h400 && address < 12'hC00)) continue;
+      if (address <= REV || (address >= 12'h400 && address < 12'hC00)) continue;
       if (address < 12'hE00 && address >= 12'hC00 &&
           ((address & 12'h7F) < 12'h00C || (address & 12'h7F) >= 12'h040)) continue;
       read_reg(12'(address), value, 1);
@@ -868,6 +885,112 @@
     run_program("semantics", 8'hF8);
   endtask
 
+  // REV, read-only on the APB side
+  task automatic check_rev(input string what, input bit [11:0] address = REV);
+    bit [31:0] value, expected;
+    bit        error, aborted, expected_error;
+    expected_error = model.rev_access(0, expected);
+    access(0, address, 32'h0, 4'h0, value, error, aborted);
+    if (aborted) fail($sformatf("%s: read of REV at %03h aborted", what, address));
+    else if (error !== expected_error || value !== expected)
+      fail($sformatf("%s: REV at %03h reads %08h with PSLVERR %b, expected %08h with PSLVERR %b", what,
+                     address, value, error, expected, expected_error));
+  endtask
+
+  task automatic write_rev(input string what, input bit [31:0] data, input bit [3:0] strobe,
+                           input bit [11:0] address = REV);
+    bit [31:0] unused, expected;
+    bit        error, aborted, expected_error;
+    expected_error = model.rev_access(1, expected);
+    access(1, address, data, strobe, unused, error, aborted);
+    if (aborted) fail($sformatf("%s: write of REV at %03h aborted", what, address));
+    else if (error !== expected_error)
+      fail($sformatf("%s: write %08h with PSTRB %b to REV at %03h: PSLVERR %b, expected %b", what, data,
+                     strobe, address, error, expected_error));
+  endtask
+
+  task automatic test_revision();
+    bit [31:0] data;
+    power_on();
+    check_rev("after power-on");
+    check_rev("at 01B", 12'h01B);
+    run_program("clear_all");
+
+    // Each PSTRB with IRQ pending and IRQ_EN set. The data would clear both, were the write
+    // taken by CTRL or STATUS.
+    load_program("long_loop");
+    start_program();
+    wait_done();
+    check_sequencer();
+    set_irq_enable(1);
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      data = (strobe % 2 == 0) ? (random_word() | 32'h8) & ~32'h1 : {16'hFFFF, ~REVISION} & ~32'h1;
+      write_rev($sformatf("PSTRB %b", 4'(strobe)), data, 4'(strobe), (strobe == 5) ? 12'h01A : REV);
+      check_rev($sformatf("after a write with PSTRB %b", 4'(strobe)));
+      check_reg(CTRL, 32'h1, "CTRL after a REV write");
+      check_status(0, 1, 0);
+    end
+    check_sequencer();
+    check_results(4'hF, 1);
+    check_program_unchanged(8'h00);
+
+    // While a test runs
+    clear_irq();
+    start_program();
+    check_rev("while a test runs");
+    write_rev("while a test runs", 32'h0, 4'hF);
+    check_reg(STATUS, 32'h1, "STATUS while running", 32'h17);
+    wait_done();
+    check_sequencer();
+    clear_irq();
+
+    // During a long core reset, and in the first cycle after it
+    to_reset_point();
+    fork
+      pulse_resets(1, 0, 300.0);
+      begin
+        apb_cycles(8);
+        check_reg(STATUS, 32'h10, "STATUS in a core reset");
+        check_rev("in a core reset");
+        write_rev("in a core reset", 32'hFFFF_FFFE, 4'hF);
+        check_rev("in a core reset, after a write");
+        check_reg(CTRL, 32'h1, "CTRL in a core reset");
+      end
+    join
+    check_rev("right after the core reset");
+    wait_core_ready();
+    check_reset_values();
+    for (int k = 0; k < 4; k++) begin
+      to_reset_point();
+      pulse_resets(1, 0, 40.0);
+      apb_cycles(k);
+      check_rev($sformatf("%0d APB cycles after a core reset", k));
+      wait_core_ready();
+    end
+    check_status(0, 0, 0);
+
+    // The first transfer after an APB reset waits for the bridge and then completes
+    for (int k = 0; k < 4; k++) begin
+      to_reset_point();
+      pulse_resets(0, 1, 40.0);
+      irq_enabled  = 0;
+      irq_expected = 0;
+      apb_cycles(k);
+      if (k == 3) write_rev("first transfer after an APB reset", 32'h0, 4'hF);
+      check_rev($sformatf("first read %0d APB cycles after an APB reset", k));
+    end
+    check_reg(CTRL, 32'h0, "CTRL after the APB resets");
+
+    // Both resets together
+    to_reset_point();
+    pulse_resets(1, 1, 40.0);
+    check_rev("right after both resets");
+    wait_core_ready();
+    check_status(0, 0, 0);
+    check_reset_values();
+    check_rev("at the end");
+  endtask
+
   // Random programs, faults and command timing, with a reset at a random point
   bit [11:0] random_blocks [4];
 
@@ -1092,6 +1215,7 @@
         "full_branch":    index = 11;
         "full_reads":     index = 12;
         "full_reset":     index = 13;
+        "revision":       index = 14;
         default: begin
           fail({"unknown test ", names[k]});
           index = 0;
@@ -1124,3 +1248,4 @@
   `SCARBAN_TEST(11, test_full_branch)
   `SCARBAN_TEST(12, test_full_reads)
   `SCARBAN_TEST(13, test_full_reset)
+  `SCARBAN_TEST(14, test_revision)
