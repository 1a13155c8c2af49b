diff -ruN a/model/scarban_model.sv b/model/scarban_model.sv
--- a/model/scarban_model.sv
+++ b/model/scarban_model.sv
@@ -5,8 +5,8 @@
   localparam int COLUMNS = 4096;
   localparam int ENTRIES = 64;
 
-  // Release 1.2 in REV, major number in [15:8] and minor in [7:0]
-  localparam bit [15:0] REVISION = 16'h0102;
+  // Release 1.3 in REV, major number in [15:8] and minor in [7:0]
+  localparam bit [15:0] REVISION = 16'h0103;
 
   typedef enum int {SEQ_IDLE, SEQ_EXEC, SEQ_REQUEST, SEQ_HOLD, SEQ_WAIT} seq_state_t;
 
diff -ruN a/rtl/apb_bridge.v b/rtl/apb_bridge.v
--- a/rtl/apb_bridge.v
+++ b/rtl/apb_bridge.v
@@ -1,7 +1,10 @@
 // APB4 completer in the APB clock domain. CTRL, STATUS, REV and address errors are answered
 // without wait states, and every other register is reached through a four-phase request to
 // the core with the address and write data held until the acknowledge returns. The core's
-// status levels and its stop toggle cross on their own synchronizers.
+// status levels and its stop toggle cross on their own synchronizers. The status levels and
+// the core's reset level take no APB reset, since they carry core state that only the core
+// reset clears; an APB reset alone leaves sts_busy, sts_done, sts_fail and STATUS following
+// the core, and without a reset each fills with the core's value at the second apb_clk edge.
 module apb_bridge (
     input  wire         clk,
     input  wire         rst,
@@ -55,7 +58,7 @@
     // a change of metal layers alone can set it either way.
     wire [15:0] revision;
 
-    rev_ties #(.VALUE(16'h0102)) u_rev (
+    rev_ties #(.VALUE(16'h0103)) u_rev (
         .value (revision)
     );
 
@@ -76,21 +79,21 @@
 
     synchronizer #(.WIDTH(1)) u_busy_sync (
         .clk (clk),
-        .rst (rst),
+        .rst (1'b0),
         .d   (core_busy),
         .q   (busy_synced)
     );
 
     synchronizer #(.WIDTH(1)) u_done_sync (
         .clk (clk),
-        .rst (rst),
+        .rst (1'b0),
         .d   (core_done),
         .q   (done_synced)
     );
 
     synchronizer #(.WIDTH(1)) u_fail_sync (
         .clk (clk),
-        .rst (rst),
+        .rst (1'b0),
         .d   (core_fail),
         .q   (fail_synced)
     );
@@ -104,7 +107,7 @@
 
     synchronizer #(.WIDTH(1)) u_core_reset_sync (
         .clk (clk),
-        .rst (rst),
+        .rst (1'b0),
         .d   (core_in_reset),
         .q   (core_reset_synced)
     );
@@ -123,8 +126,8 @@
     wire [31:0] status_value = {27'd0, core_reset_synced, irq, fail_synced, done_synced, busy_synced};
     wire [31:0] local_value = hit_status ? status_value : {31'd0, irq_enable};
 
-    // After an APB reset we accept transfers from settle[1], when every synchronizer above
-    // has refilled. The stop edge detector waits for settle[2] because stop_seen lags one
+    // After an APB reset we accept transfers from settle[1], when the acknowledge and stop
+    // synchronizers, the two that the APB reset clears, have refilled. The stop edge detector waits for settle[2] because stop_seen lags one
     // more cycle, and it ignores the toggle while the core is in reset (the reset clears it).
     wire accept = (state == IDLE) & psel & settle[1];
     wire rev_read = accept & hit_rev & ~pwrite;
diff -ruN a/tb/scarban_bist_tests.svh b/tb/scarban_bist_tests.svh
--- a/tb/scarban_bist_tests.svh
+++ b/tb/scarban_bist_tests.svh
@@ -638,7 +638,8 @@
     write_reg(UCODE + 12'h3C0, 32'h1234_5678);
     check_reg(UCODE + 12'h3C0, 32'h1234_5678, "UCODE[240]");
 
-    // Core reset while a map read waits for a map clear: the read ends with PSLVERR
+    // Core reset two apb_clk cycles into a map read, before its request reaches the core: the read
+    // ends with PSLVERR
     load_program("clear_wait");
     start_program();
     wait_clear();
@@ -655,6 +656,31 @@
     clear_irq();
     run_program("clear_all");
 
+    // Core reset while the map read waits in the core. Its request is in the core four apb_clk
+    // cycles after the transfer starts and the clear runs for 256 core cycles, so a reset eight
+    // cycles in finds the read waiting there.
+    load_program("clear_wait");
+    start_program();
+    wait_clear();
+    fork
+      access(0, MAP + 12'(1 * 256 + 4 * 9), 32'h0, 4'h0, value, error, aborted);
+      begin
+        apb_cycles(8);
+        to_reset_point();
+        if (model.now >= model.clear_last) fail("the map clear ended before the core reset");
+        pulse_resets(1, 0, 40.0);
+      end
+    join
+    if (aborted || !error) fail($sformatf("map read in the core at a core reset: PSLVERR %b", error));
+    wait_core_ready();
+    clear_irq();
+    run_program("clear_all");
+
+    // The same entry is read first, because a completed read of another lane lowers the map read
+    // request of every lane
+    check_reg(MAP + 12'(1 * 256 + 4 * 9), 32'h0, "MAP[1][9] after the cancelled read");
+    check_maps_kept();
+
     // APB reset alone while a test runs: the test goes on and its results stay readable
     load_program("midpage");
     start_program();
@@ -781,6 +807,183 @@
     check_results(4'hF, 1);
   endtask
 
+  // DR-16, in core_clk steps: each reset alone and both together, at the minimum length (40 ns),
+  // falling in each core_clk cycle from one apb_clk period before a core-side transfer's setup
+  // phase to three apb_clk periods and two core_clk cycles past its completion. So it takes
+  // effect in every core_clk cycle of the transfer and of the handshake's return to low after
+  // it. Kinds: 0 microcode write, 1 microcode read, 2 register read (ADDR), 3 START, 4 map read
+  // (a granted entry of lane 1). Resets: 0 the APB reset alone, 1 the core reset alone, 2 both.
+  // A point with k < 0 applies no reset and measures the transfer.
+  bit [31:0] cycle_word0;
+  bit [31:0] cycle_word128;
+  bit [31:0] cycle_word130;
+  int        cycle_points;
+  int        cycle_map_entry;
+
+  task automatic cycle_point(input int kind, input int resets, input int k, output int cycles);
+    bit [31:0] value, expected, readback, data;
+    bit        error, aborted, core, apb, write, started;
+    bit [11:0] address, block;
+    bit [3:0]  strobe;
+    string     what;
+    core   = (k >= 0) && (resets != 0);
+    apb    = (k >= 0) && (resets != 1);
+    what   = $sformatf("cycle sweep kind %0d resets %0d step %0d", kind, resets, k);
+    write  = 0;
+    data   = 32'h0;
+    strobe = 4'h0;
+    block  = 12'h0;
+    case (kind)
+      0: begin
+        write    = 1;
+        address  = UCODE + 12'h200;
+        data     = random_word();
+        strobe   = 4'hF;
+        expected = data;
+      end
+      1: begin
+        address  = UCODE + 12'h208;
+        expected = cycle_word130;
+      end
+      2: begin
+        address  = ADDR;
+        expected = model.addr_value();
+      end
+      3: begin
+        write    = 1;
+        address  = START;
+        data     = {24'h0, (k % 2 == 0) ? 8'h90 : 8'h94};
+        strobe   = 4'hF;
+        block    = (k % 2 == 0) ? 12'hABC : 12'h123;
+        expected = model.addr_value();
+      end
+      default: begin
+        address  = MAP + 12'(256 + 4 * cycle_map_entry);
+        expected = {4'b0, model.lane[1].map[cycle_map_entry]};
+      end
+    endcase
+    fork
+      begin
+        @(negedge apb_clk);
+        access(write, address, data, strobe, value, error, aborted);
+      end
+      if (core || apb) begin
+        @(negedge apb_clk);
+        repeat (k) @(negedge core_clk);
+        #0.2;
+        pulse_resets(core, apb, 40.0);
+      end
+    join
+    cycles = int'((u_apb.done_time - u_apb.setup_time) / core_period);
+    cycle_points++;
+    if (core) wait_core_ready();
+    else apb_cycles(2);
+    if (apb) irq_enabled = 0;
+
+    if (aborted && !apb) fail({what, ": aborted without an APB reset"});
+    if (!aborted && error && !core) fail({what, ": PSLVERR without a core reset"});
+    if (!aborted && !error) begin
+      if (kind == 1 || kind == 4) begin
+        if (value !== expected) fail($sformatf("%s: read %08h, expected %08h", what, value, expected));
+      end else if (kind == 2) begin
+        if (value !== expected && !(core && value === 32'h0))
+          fail($sformatf("%s: read %08h, expected %08h%s", what, value, expected, core ? " or 0" : ""));
+      end
+    end
+
+    case (kind)
+      0: begin
+        read_reg(UCODE + 12'h200, readback);
+        if (!aborted && !error && readback !== data)
+          fail($sformatf("%s: completed write left %08h", what, readback));
+        if (readback !== cycle_word128 && readback !== data)
+          fail($sformatf("%s: UCODE[128] reads %08h, neither %08h nor %08h", what, readback,
+                         cycle_word128, data));
+        cycle_word128 = readback;
+        model.write_ucode(128, readback);
+      end
+      3: begin
+        if (core) begin
+          // Whatever the transfer's end, the core reset leaves the sequencer stopped
+          core_cycles(8);
+          if (sts_busy) fail({what, ": sts_busy high after the core reset"});
+          read_reg(STATUS, value);
+          if (value[0]) fail($sformatf("%s: STATUS %02h, BUSY after the core reset", what, value));
+          check_reg(ADDR, 32'h0, {what, ": ADDR after the core reset"});
+        end else begin
+          apb_cycles(4);
+          read_reg(ADDR, value);
+          started = (value[11:0] == block);
+          if (!started && value !== expected)
+            fail($sformatf("%s: ADDR %08h, neither started nor unchanged", what, value));
+          if (!aborted && !error && !started) fail({what, ": completed without starting"});
+          if (started) begin
+            model.start(data[7:0]);
+            void'(model.run_to_event(100));
+          end
+          check_sequencer();
+        end
+        clear_irq();
+      end
+      4: check_reg(address, expected, {what, ": the same entry next"});
+      default: ;
+    endcase
+    if (sts_busy) fail({what, ": sts_busy high after the point"});
+    // A core-side access after the point completes, and no transfer wrote UCODE[0]
+    check_reg(UCODE, cycle_word0, {what, ": UCODE[0] next"});
+  endtask
+
+  task automatic reset_cycles(input int first_kind, input int last_kind);
+    int cycles, last;
+    power_on();
+    // Repairs first, so that the map entry that the sweep reads is not 0
+    load_faults("reset_faults");
+    run_program("traffic");
+    check_results(4'hF, 1);
+    cycle_map_entry = 9;
+    for (int e = 63; e >= 0; e--)
+      if (model.lane[1].map_known[e] && model.lane[1].map[e] != 0) cycle_map_entry = e;
+    $display("cycle sweep: map reads of MAP[1][%0d], %07h", cycle_map_entry,
+             model.lane[1].map[cycle_map_entry]);
+    program_words[0] = 32'h1000_0ABC;
+    program_words[1] = 32'hF000_0000;
+    program_length   = 2;
+    write_program(8'h90);
+    program_words[0] = 32'h1000_0123;
+    write_program(8'h94);
+    cycle_word128 = random_word();
+    cycle_word130 = random_word();
+    write_reg(UCODE + 12'h200, cycle_word128);
+    write_reg(UCODE + 12'h208, cycle_word130);
+    model.write_ucode(128, cycle_word128);
+    model.write_ucode(130, cycle_word130);
+    read_reg(UCODE, cycle_word0);
+    cycle_points = 0;
+    for (int kind = first_kind; kind <= last_kind; kind++) begin
+      // The transfer's length without a reset sets the sweep's end
+      cycle_point(kind, 0, -1, cycles);
+      last = 4 * int'(apb_period / core_period) + cycles + 2;
+      for (int resets = 0; resets < 3; resets++)
+        for (int k = 0; k <= last; k++) cycle_point(kind, resets, k, cycles);
+      $display("cycle sweep kind %0d: %0d core cycles from setup to completion, resets at steps 0 to %0d",
+               kind, cycles, last);
+    end
+    $display("cycle sweep: %0d points", cycle_points);
+    check_maps_kept();
+    clear_irq();
+    run_program("read_after");
+    check_results(4'hF, 1);
+  endtask
+
+  // Two tests, so that each run stays well inside the watchdog on the netlists as well
+  task automatic test_reset_cycles_rw();
+    reset_cycles(0, 2);
+  endtask
+
+  task automatic test_reset_cycles_start_map();
+    reset_cycles(3, 4);
+  endtask
+
   // Every PSLVERR case, register details and the instruction set
   task automatic test_apb_errors();
     bit [11:0] unmapped [11];
@@ -1186,6 +1389,194 @@
     end
   endtask
 
+  // APB reset alone during a test and after its end (Scarban-BIST interface, Reset, clocks and
+  // modes, and Register map). sts_busy, sts_done and sts_fail are the core's status through
+  // two-stage synchronizers and follow it within three apb_clk periods; an APB reset alone does not
+  // change the core's status, so the pins hold through it. A loop of 3,000 core cycles is cut by a
+  // 40 ns APB reset with BUSY set, and a second 40 ns APB reset follows its STOP with fail (DONE and
+  // FAIL set). A checker samples the pins 0.1 ns after every apb_clk rising edge, from before START
+  // until after the second reset, against the model's status: exact outside the three apb_clk
+  // periods after START and after STOP, and inside them each pin may change once, from the old value
+  // to the new. From the third apb_clk edge after apb_presetn falls to the second after it rises, it
+  // also checks that apb_pready, apb_pslverr, apb_prdata and sts_irq are low.
+  bit ars_start_open;
+  bit ars_stop;
+  int ars_low_edges;
+  int ars_out_edges;
+  int ars_phase_edges [5];
+  int ars_reset_phase [2];
+
+  // Phases of the expected status: 0 before START, 1 the START window, 2 running, 3 the STOP
+  // window, 4 ended
+  task automatic ars_checker();
+    string   pin_names [3];
+    bit      pins [3], old_value [3], new_value [3], seen_new [3];
+    bit      pin_x;
+    int      phase, last_phase, resets, since_fall, since_rise;
+    realtime t, busy_fall;
+    string   where;
+    pin_names  = '{"sts_busy", "sts_done", "sts_fail"};
+    seen_new   = '{0, 0, 0};
+    last_phase = -1;
+    resets     = 0;
+    since_fall = 0;
+    since_rise = 0;
+    while (!ars_stop) begin
+      @(posedge apb_clk);
+      t = $realtime;
+      #0.1;
+      // apb_presetn only changes 0.2 ns after a falling core_clk edge, never within 0.1 ns after an
+      // apb_clk edge, so this is its value at the edge
+      if (!apb_presetn) begin
+        if (since_fall == 0 || since_rise > 0) begin
+          since_fall = 0;
+          since_rise = 0;
+          resets++;
+        end
+        since_fall++;
+        ars_low_edges++;
+      end else if (resets > 0) begin
+        since_rise++;
+      end
+      if (resets == 0) where = $sformatf("apb_clk edge at %0t, before the first APB reset", t);
+      else if (!apb_presetn)
+        where = $sformatf("apb_clk edge %0d after apb_presetn fell (APB reset %0d, %0t)", since_fall, resets, t);
+      else where = $sformatf("apb_clk edge %0d after apb_presetn rose (APB reset %0d, %0t)", since_rise, resets, t);
+
+      // Expected status from the model
+      if (!ars_start_open) phase = 0;
+      else if (!start_written || t <= start_done_time + 3.0 * apb_period) phase = 1;
+      else if (model.running) phase = 2;
+      else begin
+        busy_fall = edge_time(model.stop_cycle + 1 + offset);
+        if (t < busy_fall) phase = 2;
+        else if (t <= busy_fall + 3.0 * apb_period) phase = 3;
+        else phase = 4;
+      end
+      if (phase != last_phase) seen_new = '{0, 0, 0};
+      last_phase = phase;
+      ars_phase_edges[phase]++;
+      if (!apb_presetn && since_fall == 1 && resets <= 2) ars_reset_phase[resets - 1] = phase;
+      case (phase)
+        0: begin old_value = '{0, 0, 0}; new_value = '{0, 0, 0}; end
+        1: begin old_value = '{0, 0, 0}; new_value = '{1, 0, 0}; end
+        2: begin old_value = '{1, 0, 0}; new_value = '{1, 0, 0}; end
+        default: begin old_value = '{1, 0, 0}; new_value = '{0, 1, model.stop_fail}; end
+      endcase
+      if (phase == 4) old_value = new_value;
+
+      pins  = '{sts_busy, sts_done, sts_fail};
+      pin_x = $isunknown({sts_busy, sts_done, sts_fail});
+      for (int i = 0; i < 3; i++) begin
+        if (pin_x) begin
+          fail($sformatf("status pins busy %b done %b fail %b at %s", sts_busy, sts_done, sts_fail, where));
+          break;
+        end
+        if (old_value[i] == new_value[i]) begin
+          if (pins[i] != new_value[i])
+            fail($sformatf("%s %b at %s, expected %b (model status busy %b done %b fail %b)", pin_names[i],
+                           pins[i], where, new_value[i], new_value[0], new_value[1], new_value[2]));
+        end else if (pins[i] == new_value[i]) begin
+          seen_new[i] = 1;
+        end else if (seen_new[i]) begin
+          fail($sformatf("%s back to %b at %s, after it had followed the core to %b", pin_names[i],
+                         pins[i], where, new_value[i]));
+        end
+      end
+      if (sts_irq !== 1'b0)
+        fail($sformatf("sts_irq %b at %s with CTRL.IRQ_EN 0", sts_irq, where));
+
+      // Outputs launched from the third edge after the fall to the second after the rise
+      if (resets > 0 && ((!apb_presetn && since_fall >= 3) || (apb_presetn && since_rise <= 2))) begin
+        ars_out_edges++;
+        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0 || sts_irq !== 1'b0)
+          fail($sformatf("APB outputs not low at %s (pready %b pslverr %b prdata %h irq %b)", where,
+                         apb_pready, apb_pslverr, apb_prdata, sts_irq));
+      end
+    end
+  endtask
+
+  task automatic test_apb_reset_status();
+    longint ack_edge, reset_edge;
+    int     acknowledged;
+    power_on();
+    ars_start_open  = 0;
+    ars_stop        = 0;
+    ars_low_edges   = 0;
+    ars_out_edges   = 0;
+    ars_phase_edges = '{0, 0, 0, 0, 0};
+    ars_reset_phase = '{-1, -1};
+    if (irq_enabled) fail("bench: CTRL.IRQ_EN set after power-on");
+
+    // CMD read, LOOP0 = 3000, DJNZ LOOP0 to 02, STOP with fail
+    program_words[0] = 32'h6000_0000;
+    program_words[1] = 32'h3000_0BB8;
+    program_words[2] = 32'h4000_0002;
+    program_words[3] = 32'hF000_0001;
+    program_length   = 4;
+    write_program(8'h00);
+    apb_cycles(4);
+
+    fork
+      ars_checker();
+      begin
+        apb_cycles(4);
+        acknowledged   = u_ctrl.acknowledged;
+        ars_start_open = 1;
+        start_program(8'h00);
+        wait_model_pc(8'h02);
+        ack_edge = core_edge;
+        if (u_ctrl.acknowledged != acknowledged + 1) fail("bench: the CMD was not acknowledged");
+
+        // First APB reset, 200 core cycles into the loop
+        while (core_edge < ack_edge + 200) @(negedge core_clk);
+        if (!model.running || model.pc != 8'h02 || sts_busy !== 1'b1)
+          fail($sformatf("bench: before the first APB reset the model runs %b at %02h, sts_busy %b",
+                         model.running, model.pc, sts_busy));
+        to_reset_point();
+        reset_edge = core_edge;
+        pulse_resets(0, 1, 40.0);
+        irq_enabled  = 0;
+        irq_expected = 0;
+
+        // The loop runs on to its STOP with fail, which raises IRQ (CTRL.IRQ_EN is 0)
+        wait_done();
+        check_sequencer();
+        if (!model.stop_fail) fail("bench: the model's STOP is not STOP with fail");
+        if (model.stop_cycle + offset - reset_edge < 2700 || model.stop_cycle - model.start_cycle < 3000)
+          fail($sformatf("bench: STOP at core edge %0d, the APB reset at %0d and START at %0d",
+                         model.stop_cycle + offset, reset_edge, model.start_cycle + offset));
+
+        // Second APB reset, with DONE and FAIL set
+        apb_cycles(4);
+        if (sts_busy !== 1'b0 || sts_done !== 1'b1 || sts_fail !== 1'b1)
+          fail($sformatf("bench: before the second APB reset the pins are busy %b done %b fail %b",
+                         sts_busy, sts_done, sts_fail));
+        to_reset_point();
+        pulse_resets(0, 1, 40.0);
+        irq_enabled  = 0;
+        irq_expected = 0;
+        apb_cycles(6);
+        check_status(0, 1, 1);
+        apb_cycles(6);
+        ars_stop = 1;
+      end
+    join
+
+    // The checker saw both resets at the planned points
+    if (ars_low_edges != 8 || ars_out_edges != 8)
+      fail($sformatf("bench: %0d apb_clk edges checked in APB reset and %0d for outputs, expected 8 and 8",
+                     ars_low_edges, ars_out_edges));
+    if (ars_reset_phase[0] != 2 || ars_reset_phase[1] != 4)
+      fail($sformatf("bench: the APB resets fell in phases %0d and %0d, expected 2 (running) and 4 (ended)",
+                     ars_reset_phase[0], ars_reset_phase[1]));
+    foreach (ars_phase_edges[i])
+      if (ars_phase_edges[i] == 0) fail($sformatf("bench: no apb_clk edge checked in phase %0d", i));
+    $display("apb_reset_status: apb_clk edges checked before START %0d, START window %0d, running %0d, STOP window %0d, ended %0d; in APB reset %0d",
+             ars_phase_edges[0], ars_phase_edges[1], ars_phase_edges[2], ars_phase_edges[3],
+             ars_phase_edges[4], ars_low_edges);
+  endtask
+
   // A run names one test or several joined by '+' (latency+map_reads), each from its own
   // power-on, in that order. Each test runs in a process of its own and is called once, which
   // keeps the functions of the compiled bench small.
@@ -1216,6 +1607,9 @@
         "full_reads":     index = 12;
         "full_reset":     index = 13;
         "revision":       index = 14;
+        "apb_reset_status": index = 15;
+        "reset_cycles_rw": index = 16;
+        "reset_cycles_start_map": index = 17;
         default: begin
           fail({"unknown test ", names[k]});
           index = 0;
@@ -1249,3 +1643,6 @@
   `SCARBAN_TEST(12, test_full_reads)
   `SCARBAN_TEST(13, test_full_reset)
   `SCARBAN_TEST(14, test_revision)
+  `SCARBAN_TEST(15, test_apb_reset_status)
+  `SCARBAN_TEST(16, test_reset_cycles_rw)
+  `SCARBAN_TEST(17, test_reset_cycles_start_map)
