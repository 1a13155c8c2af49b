// Test sequences of scarban_bist_tb, included into the top module

  // Waiting on the model and the ports
  function automatic realtime future_time(longint e);
    return core_edge_time + real'(e - core_edge) * core_period;
  endfunction

  task automatic wait_model_pc(input bit [7:0] pc, input int limit_cycles = 20000);
    for (int k = 0; k < limit_cycles; k++) begin
      @(negedge core_clk);
      if (synced && model.pc == pc) return;
    end
    fail($sformatf("model never reached microcode address %02h", pc));
  endtask

  task automatic wait_strobes(input bit read, input int count);
    for (int k = 0; k < 40000; k++) begin
      @(negedge core_clk);
      if (page_open && page_read == read && core_edge - page_first + 1 >= count) return;
    end
    fail($sformatf("no %s page reached %0d strobes", read ? "read" : "program", count));
  endtask

  task automatic wait_clear();
    for (int k = 0; k < 40000; k++) begin
      @(negedge core_clk);
      if (synced && model.clear_last > model.clear_first && model.now >= model.clear_first &&
          model.now < model.clear_last) return;
    end
    fail("model never started a clear");
  endtask

  task automatic run_program_keep_irq(input string name, input bit [7:0] base = 8'h00);
    load_program(name, base);
    start_program(base);
    wait_done();
    check_sequencer();
  endtask

  task automatic check_program_unchanged(input bit [7:0] base);
    for (int i = 0; i < program_length; i++)
      check_reg(UCODE + 12'(4 * ((int'(base) + i) % 256)), program_words[i],
                $sformatf("UCODE[%0d]", (int'(base) + i) % 256));
  endtask

  // A core-side read right after a reset ends: PSLVERR until CORE_RESET reads 0
  task automatic first_access_after_reset(input bit [11:0] address, input bit [31:0] reset_value);
    bit [31:0] value, status;
    bit        error, aborted;
    access(0, address, 32'h0, 4'h0, value, error, aborted);
    if (aborted) begin
      fail($sformatf("read of %03h right after the reset aborted", address));
      return;
    end
    if (!error && value !== reset_value)
      fail($sformatf("read of %03h right after the reset gave %08h, expected %08h", address, value,
                     reset_value));
    if (!error) begin
      read_reg(STATUS, status);
      if (status[4]) fail("a core-side access completed while STATUS.CORE_RESET still reads 1");
    end
  endtask

  // Workload: sustained pages on all planes, the worst-case latency page and both figures
  task automatic test_workload();
    power_on();
    load_faults("workload_faults");
    set_irq_enable(1);
    run_program("workload");
    check_results(4'hF, 2);
  endtask

  task automatic test_repair();
    power_on();
    load_faults("repair_faults");

    // DR-1: a complemented page reads FAILBITS = 131072, above LIMIT = 131071
    run_program("repair_complement");
    check_results(4'hF, 0);

    // DR-2: columns 15 and 16 at threshold 2, pool exhaustion, thresholds 0 and 1
    run_program("repair_threshold");
    check_results(4'hF, 0);

    // Every column failing at threshold 7, counts saturating at 7
    run_program("repair_saturation");
    check_results(4'hF, 2);

    // Every queue slot of every lane, through 64 grants per page
    for (int round = 0; round < 4; round++) queue_round(round);
  endtask

  // Round n reads block 0x024 + n on all planes but n, with eight faulty columns in every
  // domain, then programs plane n with block 0x0AB at once. Even rounds spread the columns
  // (four of the last domain's in beat 1,023). Odd rounds put them at the end of even domains
  // and the start of odd ones, so sixteen grants in four beats fill the queue twelve deep.
  task automatic queue_round(input int skip);
    bit [11:0] block;
    bit [3:0]  readers;
    int        picked [8];
    int        offset;
    bit        fresh;
    block   = 12'h024 + 12'(skip);
    readers = 4'hF & ~(4'b1 << skip);
    clear_faults();
    for (int n = 0; n < 4; n++) begin
      if (n == skip) continue;
      for (int d = 0; d < REPAIR_DOMAINS; d++) begin
        for (int i = 0; i < 8; i++) begin
          do begin
            if (skip % 2 == 1) offset = (d % 2 == 0) ? 504 + i : i;
            else if (d == REPAIR_DOMAINS - 1 && i < 4) offset = 508 + i;
            else offset = random_range(0, 511);
            fresh  = 1;
            for (int j = 0; j < i; j++) if (picked[j] == offset) fresh = 0;
          end while (!fresh);
          picked[i] = offset;
          add_fault(n, 4'd3, 0, 0, block, 12'(512 * d + offset), random_word() | 32'h1);
        end
      end
    end
    load_program("repair_queue");
    program_words[2] = 32'h1000_0000 | 32'(block);
    program_words[3] = 32'h1800_0000 | 32'(readers);
    program_words[7] = 32'h1800_0000 | 32'(4'b1 << skip);
    write_program(8'h00);
    start_program();
    wait_done();
    check_sequencer();
    clear_irq();
    check_results(readers, 2);
  endtask

  task automatic test_latency();
    power_on();
    load_faults("latency_faults");

    // DR-3: 0, 1, 4 and 8 grants in the last domain's final beats, then an
    // unrepairable column in beat 1,023
    run_program("latency");
    check_results(4'hF, 2);

    // DR-4: count and map clears right behind the pages, and a map read during the clear
    load_program("latency_clear");
    start_program();
    wait_model_pc(8'h08);
    wait_clear();
    check_reg(MAP + 12'(3 * 256 + 4 * 63), 32'h0, "MAP[3][63] read during the map clear");
    wait_done();
    check_sequencer();
    clear_irq();
    check_results(4'hF, 2);
  endtask

  // Reads against map writes and result changes. One read page per round holds eight bursts of
  // grants about 128 beats apart, and then every lane's map is cleared on its own. Each lane has
  // a burst of eight grants in one domain, which starts from an empty queue, and a burst of
  // sixteen across a domain boundary, which keeps the queue busy for sixteen edges. A read of the
  // entry being written arrives around the first queued write of the short burst, the last
  // queued write of the long one, and the first and last write of the lane's map clear (entries 0
  // and 63). The command latency moves the lanes one core cycle a round against apb_clk, and the
  // read's lead grows by an APB period after eight rounds, so the arrivals step across each write
  // one core cycle at a time. Eight more rounds read FAILBITS, FLAGS, USED and POOL across each
  // burst and right after it, and USED or entry 63 across the first write of each clear.
  localparam int      EDGE_READ_LEADS  = 2;
  localparam realtime EDGE_READ_LEAD   = 22.5;
  localparam realtime EDGE_RESULT_LEAD = 24.0;
  localparam int      EDGE_READ_LOOP   = 100;
  localparam int      EDGE_READ_SPAN   = 48;

  // Bursts in page order, short and long in turn. The long ones lie in domains 2n and 2n+1 of
  // lane n. Lane 1's short burst in domain 0 holds the first grants of its page.
  localparam int EDGE_BURST_LANE [8] = '{1, 0, 3, 1, 0, 2, 2, 3};
  localparam int EDGE_BURST_BEAT [8] = '{40, 126, 269, 382, 525, 638, 781, 894};

  function automatic int burst_grants(int i);
    return (i % 2 == 1) ? 16 : 8;
  endfunction

  // Per case and lane, against the setup edge minus the write edge: o for the entry before the
  // write, n for the entry after it
  byte edge_read_marks [5][4][EDGE_READ_SPAN];

  task automatic load_edge_read_program();
    program_length = 0;
    program_words[program_length++] = 32'h1800_000F;
    program_words[program_length++] = 32'h9000_0003;
    program_words[program_length++] = 32'h1000_0070;
    program_words[program_length++] = 32'h6000_0000;
    program_words[program_length++] = 32'h5910_0000;
    program_words[program_length++] = 32'h7000_0000;
    for (int n = 0; n < 4; n++) begin
      program_words[program_length++] = 32'h1800_0000 | (32'h1 << n);
      program_words[program_length++] = 32'h3000_0000 | 32'(EDGE_READ_LOOP);
      program_words[program_length] = 32'h4000_0000 | 32'(program_length);
      program_length++;
      program_words[program_length++] = 32'h9000_0002;
    end
    program_words[program_length++] = 32'hF000_0000;
    write_program(8'h00);
  endtask

  // A checked read. With a lead, its APB setup is the first falling apb_clk edge at least lead
  // before the model's cycle of a write, and map reads of kind 0 to 4 are marked by the setup's
  // offset from that edge.
  task automatic edge_read(input bit [11:0] address, input longint write_cycle, input realtime lead,
                           input int kind);
    realtime   write_time, fall;
    bit [31:0] value;
    bit        old_entry;
    int        slot;
    write_time = future_time(write_cycle + history_offset);
    if (lead > 0) begin
      fall = apb_phase + apb_period * $ceil((write_time - lead - apb_phase) / apb_period);
      if (fall - apb_period > $realtime) #(fall - apb_period - $realtime + 0.1);
      if ($realtime >= fall) begin
        fail($sformatf("bench: read of %03h for core edge %0d starts late", address,
                       write_cycle + history_offset));
        return;
      end
    end
    checked_read(address, value);
    if (kind < 0) return;
    // The page writes into a cleared map, and the clears over granted entries
    old_entry = (kind < 2) ? (value == 0) : (value != 0);
    slot      = int'($floor((u_apb.setup_time - write_time) / core_period)) + EDGE_READ_SPAN;
    if (slot >= 0 && slot < EDGE_READ_SPAN)
      edge_read_marks[kind][address[9:8]][slot] = old_entry ? "o" : "n";
  endtask

  // Beat b is sampled at page + 4 + b, its grants reach USED two edges later, and its entries
  // are written one an edge from the third. A burst's first entry is 8 * domain.
  function automatic int burst_entry(int i, bit last);
    return 8 * (EDGE_BURST_BEAT[i] / 128) + (last ? burst_grants(i) - 1 : 0);
  endfunction

  function automatic longint burst_write(longint page, int i, bit last);
    return page + 7 + EDGE_BURST_BEAT[i] + (last ? burst_grants(i) - 1 : 0);
  endfunction

  // Steps 0 to 15 read around the bursts (two reads a burst in the result rounds), steps 16
  // to 19 around the clears
  task automatic edge_read_round(input int round, input bit results);
    int        pages, swap, n, i, k, kind;
    bit        last;
    longint    page, write_cycle;
    longint    clear_cycle [4];
    bit [11:0] address;
    realtime   lead, step_lead;
    bit        known;
    u_ctrl.latency[0] = 20 + round % 8;
    lead  = EDGE_READ_LEAD + apb_period * real'((round / 8) % EDGE_READ_LEADS);
    swap  = round / (8 * EDGE_READ_LEADS);
    pages = model.pages_started;
    foreach (clear_cycle[c]) clear_cycle[c] = -1;
    start_program();

    while (!(history_aligned && model.pages_started > pages)) @(negedge core_clk);
    page = model.page_cycle;
    for (int step = 0; step < 20; step++) begin
      if (step < 16) begin
        i    = step / 2;
        k    = step % 2;
        n    = EDGE_BURST_LANE[i];
        last = (i % 2 == 1);
        // A map round reads once a burst, and lane 1's burst leaves no time for a second
        // result read before the next burst
        if (k == 1 && (!results || i == 0)) continue;
        if (!results) begin
          address     = MAP + 12'(256 * n + 4 * burst_entry(i, last));
          write_cycle = burst_write(page, i, last);
          step_lead   = lead;
          kind        = last;
        end else begin
          case ((i + round + 2 * k) % 4)
            0: address = FAILBITS;
            1: address = FLAGS;
            2: address = USED;
            default: address = POOL + 12'(4 * (EDGE_BURST_BEAT[i] / 128));
          endcase
          // The first grants reach USED on the edge before the first write
          address    += 12'(128 * n);
          write_cycle = burst_write(page, i, 0) - 1;
          step_lead   = (k == 0) ? EDGE_RESULT_LEAD : 0.0;
          kind        = -1;
        end
      end else begin
        // A map clear in cycle m writes entry j at edge m+2+j, and USED is 0 from edge m+2.
        // Each clear's cycle follows from its lane's delay loop at 8 + 4n, still running when
        // the read before it ends.
        n = step - 16;
        for (int c = 0; c < 2000 && clear_cycle[n] < 0; c++) begin
          if (history_aligned && model.state == SEQ_EXEC && model.pc == 8'(8 + 4 * n))
            clear_cycle[n] = model.now + longint'(model.loop_count[0]) + 1;
          else @(negedge core_clk);
        end
        if (clear_cycle[n] < 0) begin
          fail($sformatf("bench: lane %0d's delay loop before its clear was not seen", n));
          break;
        end
        step_lead   = results ? EDGE_RESULT_LEAD : lead;
        write_cycle = clear_cycle[n] + 2;
        if (results && (n + round) % 2 == 0) begin
          address = USED + 12'(128 * n);
          kind    = -1;
        end else if (results) begin
          address = MAP + 12'(256 * n + 4 * 63);
          kind    = 4;
        end else if ((n + swap) % 2 == 0) begin
          address = MAP + 12'(256 * n);
          kind    = 2;
        end else begin
          address     = MAP + 12'(256 * n + 4 * 63);
          write_cycle = clear_cycle[n] + 65;
          kind        = 3;
        end
      end
      edge_read(address, write_cycle, step_lead, kind);
    end
    wait_done();
    check_sequencer();
    clear_irq();

    // The reads were aimed at the model's writes
    for (int b = 0; b < 8; b++)
      for (int e = 0; e < 2; e++) begin
        n           = EDGE_BURST_LANE[b];
        write_cycle = burst_write(page, b, e);
        if (model.lane[n].map_at(burst_entry(b, e), write_cycle - 1, known) != 0 ||
            model.lane[n].map_at(burst_entry(b, e), write_cycle, known) == 0)
          fail($sformatf("bench: the model does not write MAP[%0d][%0d] at cycle %0d", n,
                         burst_entry(b, e), write_cycle));
      end
    foreach (clear_cycle[c])
      if (clear_cycle[c] >= 0 && (model.lane[c].map_at(63, clear_cycle[c] + 1, known) == 0 ||
                                  model.lane[c].map_at(63, clear_cycle[c] + 2, known) != 0))
        fail($sformatf("bench: the model does not clear lane %0d's map from cycle %0d", c,
                       clear_cycle[c] + 2));
  endtask

  task automatic test_map_reads();
    string cases [5];
    string text;
    int    first, last, changing;
    bit    old_seen, new_seen;
    power_on();
    clear_faults();
    for (int i = 0; i < 8; i++)
      for (int c = 0; c < burst_grants(i); c++)
        add_fault(EDGE_BURST_LANE[i], 4'd3, 0, 0, 12'h070, 12'(4 * EDGE_BURST_BEAT[i] + c), 32'h1);
    // Entries 0 and 63 of every lane hold grants before its clear
    for (int n = 0; n < 3; n++)
      for (int c = 0; c < 8; c++) add_fault(n, 4'd3, 0, 0, 12'h070, 12'(3840 + c), 32'h1);
    for (int n = 2; n < 4; n++)
      for (int c = 0; c < 8; c++) add_fault(n, 4'd3, 0, 0, 12'h070, 12'(16 + c), 32'h1);
    foreach (edge_read_marks[k, n, i]) edge_read_marks[k][n][i] = ".";
    load_edge_read_program();
    set_irq_enable(1);
    for (int round = 0; round < 16 * EDGE_READ_LEADS; round++) edge_read_round(round, 0);
    changing = reads_changing;
    for (int round = 0; round < 8; round++) edge_read_round(round, 1);
    $display("result reads over a change of the value: %0d", reads_changing - changing);
    if (reads_changing - changing < 40) fail("bench: too few result reads overlap a change of the value");
    check_results(4'hF, 0);

    // The first queued write and the first clear write must each be met early and late
    cases = '{"first queued write", "last queued write", "first clear write", "last clear write",
              "first clear write, entry 63,"};
    for (int k = 0; k < 5; k++)
      for (int n = 0; n < 4; n++) begin
        text     = "";
        first    = EDGE_READ_SPAN;
        last     = -1;
        old_seen = 0;
        new_seen = 0;
        for (int i = 0; i < EDGE_READ_SPAN; i++)
          if (edge_read_marks[k][n][i] != ".") begin
            if (first == EDGE_READ_SPAN) first = i;
            last = i;
            old_seen |= (edge_read_marks[k][n][i] == "o");
            new_seen |= (edge_read_marks[k][n][i] == "n");
          end
        for (int i = first; i <= last; i++) text = {text, string'(edge_read_marks[k][n][i])};
        $display("map reads at the %s of lane %0d, setup %0d to %0d core cycles from it: %s",
                 cases[k], n, first - EDGE_READ_SPAN, last - EDGE_READ_SPAN, text);
        if (k % 2 == 0 && k < 4 && !(old_seen && new_seen))
          fail($sformatf("bench: the map reads at the %s of lane %0d do not straddle it", cases[k], n));
      end
  endtask

  // DR-5: microcode accesses and START while the sequencer runs, in every stall
  int stall_hits [5];

  task automatic stall_access(input int k);
    bit [31:0] value;
    bit        error, aborted;
    bit [7:0]  pc;
    int        seen [5];
    pc   = model.pc;
    seen = state_edges;
    case (k % 4)
      0: access(0, UCODE + 12'(4 * pc), 32'h0, 4'h0, value, error, aborted);
      1: access(1, UCODE + 12'(4 * (pc + 8'd1)), 32'hF000_0001, 4'hF, value, error, aborted);
      2: access(1, START, 32'h0000_0011, 4'hF, value, error, aborted);
      default: access(1, UCODE + 12'(4 * pc), 32'hF000_0001, 4'hF, value, error, aborted);
    endcase
    foreach (seen[i]) if (state_edges[i] != seen[i]) stall_hits[i]++;
    if (aborted || !error)
      fail($sformatf("microcode access %0d at PC %02h while running: PSLVERR %b", k % 4, pc, error));
  endtask

  task automatic test_stalls();
    int      k;
    int      pages;
    longint  wait_edge;
    realtime target;
    power_on();
    load_faults("stalls_faults");
    u_ctrl.latency = '{20, 40, 1500, 12};
    u_ctrl.jitter  = 7;
    foreach (stall_hits[i]) stall_hits[i] = 0;
    load_program("stalls");
    start_program();

    // Command handshake, program stream and a running loop
    k = 0;
    while (model.running && !(synced && model.pc >= 8'h08)) stall_access(k++);

    // Page results: the n-th access lands 2.5n ns earlier against the WAIT
    pages = model.pages_started;
    for (int n = 0; n < 12; n++) begin
      while (model.running && model.pages_started <= pages + n) @(negedge core_clk);
      wait_edge = model.page_cycle + 1026 + offset;
      target    = future_time(wait_edge) - 2.5 * real'(n);
      stall_access(k++);
      if ($realtime < target - 15.0) #(target - 15.0 - $realtime);
      stall_access(k++);
    end

    // Tail loop
    wait_model_pc(8'h10);
    while (model.running && model.loop_count[0] > 120) stall_access(k++);

    wait_done();
    check_sequencer();
    clear_irq();
    $display("accesses across a handshake %0d, page stream %0d, WAIT %0d, running cycle %0d, clear %0d",
             stall_hits[0], stall_hits[1], stall_hits[2], stall_hits[3], stall_hits[4]);
    foreach (stall_hits[i]) if (stall_hits[i] == 0) fail("a stall kind saw no microcode access");
    check_program_unchanged(8'h00);
    check_results(4'h8, 1);
  endtask

  // Registers far from their reset values before each reset
  task automatic traffic();
    run_program_keep_irq("traffic");
    check_results(4'hF, 1);
  endtask

  task automatic check_maps_kept();
    for (int n = 0; n < 4; n++) check_map(n);
  endtask

  task automatic test_resets();
    int withdrawn;
    power_on();
    load_faults("reset_faults");
    u_ctrl.set_fail(2'd2, 12'h051, 4'b0101);
    set_irq_enable(1);

    // DR-6: core reset alone with the lanes idle, and an access in the first cycle after it
    traffic();
    to_reset_point();
    pulse_resets(1, 0, 40.0);
    first_access_after_reset(FAILBITS, 32'h0);
    wait_core_ready();
    check_status(0, 0, 0);
    check_reset_values();
    check_maps_kept();
    check_reg(START, 32'h0, "START");

    // A core reset ends no test, so it raises no IRQ after an odd or an even number of STOPs
    for (int stops = 0; stops < 2; stops++) begin
      run_program("clear_all");
      to_reset_point();
      pulse_resets(1, 0, 40.0);
      wait_core_ready();
      apb_cycles(4);
      check_status(0, 0, 0);
    end

    // DR-6: APB reset alone, and a transfer started at once that waits for the bridge
    traffic();
    to_reset_point();
    pulse_resets(0, 1, 40.0);
    check_reg(CTRL, 32'h0, "CTRL right after the APB reset");
    irq_enabled  = 0;
    irq_expected = 0;
    check_status(0, 1, 1);
    check_sequencer();
    check_results(4'hF, 1);

    // DR-6: both resets together
    set_irq_enable(1);
    traffic();
    to_reset_point();
    pulse_resets(1, 1, 40.0);
    first_access_after_reset(SEQ, 32'h0);
    wait_core_ready();
    irq_enabled  = 0;
    irq_expected = 0;
    check_reg(CTRL, 32'h0, "CTRL after both resets");
    check_status(0, 0, 0);
    check_reset_values();
    check_maps_kept();

    // DR-11: core reset alone in the middle of a program page
    load_program("reset_target");
    start_program();
    wait_strobes(0, 300);
    to_reset_point();
    pulse_resets(1, 0, 40.0);
    wait_core_ready();
    clear_irq();
    check_status(0, 0, 0);
    check_reset_values();

    // DR-11: both resets while arr_req is high for an erase
    withdrawn = u_ctrl.withdrawn;
    load_program("reset_target");
    start_program();
    wait_model_pc(8'h04);
    core_cycles(50);
    if (!arr_req) fail("erase request not high before the reset");
    to_reset_point();
    pulse_resets(1, 1, 40.0);
    wait_core_ready();
    irq_enabled  = 0;
    irq_expected = 0;
    check_status(0, 0, 0);
    check_reset_values();
    if (u_ctrl.withdrawn != withdrawn + 1) fail("the erase request was not withdrawn by the reset");

    // Normal operation afterwards
    set_irq_enable(1);
    traffic();
    clear_irq();
  endtask

  task automatic test_reset_traffic();
    bit [31:0] value;
    bit        error, aborted;
    int        withdrawn;
    power_on();
    load_faults("midpage_faults");
    set_irq_enable(1);

    // DR-14: core reset after 500 strobes of a read page, then a clean restart. The page
    // buffer pointer must start again at beat 0.
    load_program("midpage");
    start_program();
    wait_strobes(1, 500);
    to_reset_point();
    pulse_resets(1, 0, 40.0);
    wait_core_ready();
    clear_irq();
    check_reset_values();
    run_program("midpage");
    check_results(4'hF, 2);

    // The same in a program page
    load_program("midpage");
    start_program();
    wait_strobes(0, 500);
    to_reset_point();
    pulse_resets(1, 0, 40.0);
    wait_core_ready();
    clear_irq();
    run_program("midpage");
    check_results(4'hF, 1);

    // DR-15: core reset during a long erase, and the next read completes on its own acknowledge
    u_ctrl.latency[2] = 3000;
    withdrawn = u_ctrl.withdrawn;
    load_program("erase_long");
    start_program();
    wait_model_pc(8'h02);
    core_cycles(1000);
    to_reset_point();
    pulse_resets(1, 0, 40.0);
    wait_core_ready();
    clear_irq();
    if (u_ctrl.withdrawn != withdrawn + 1) fail("the erase was not withdrawn");
    run_program("read_after");
    check_results(4'hF, 1);
    u_ctrl.latency[2] = 400;

    // DR-16: APB reset while a map read waits for a map clear, then control writes
    load_program("clear_wait");
    start_program();
    wait_clear();
    fork
      access(0, MAP + 12'(2 * 256 + 4 * 5), 32'h0, 4'h0, value, error, aborted);
      begin
        apb_cycles(2);
        to_reset_point();
        pulse_resets(0, 1, 40.0);
      end
    join
    if (!aborted) fail("map read completed through the APB reset");
    irq_enabled = 0;
    // The clear still runs: the next access must get its own PSLVERR, not the map data
    write_reg(UCODE + 12'h3C0, 32'h0BAD_F00D, 1);
    wait_done(1, 0);
    check_sequencer();
    clear_irq();
    set_irq_enable(1);
    check_reg(CTRL, 32'h1, "CTRL written after the APB reset");
    run_program("read_after");
    check_results(4'hF, 1);
    write_reg(UCODE + 12'h3C0, 32'h1234_5678);
    check_reg(UCODE + 12'h3C0, 32'h1234_5678, "UCODE[240]");

    // Core reset while a map read waits for a map clear: the read ends with PSLVERR
    load_program("clear_wait");
    start_program();
    wait_clear();
    fork
      access(0, MAP + 12'(1 * 256 + 4 * 9), 32'h0, 4'h0, value, error, aborted);
      begin
        apb_cycles(2);
        to_reset_point();
        pulse_resets(1, 0, 40.0);
      end
    join
    if (aborted || !error) fail($sformatf("waiting map read in a core reset: PSLVERR %b", error));
    wait_core_ready();
    clear_irq();
    run_program("clear_all");

    // APB reset alone while a test runs: the test goes on and its results stay readable
    load_program("midpage");
    start_program();
    wait_strobes(1, 200);
    to_reset_point();
    pulse_resets(0, 1, 40.0);
    irq_enabled = 0;
    wait_done();
    check_sequencer();
    check_results(4'hF, 1);
    clear_irq();

    // A test that ends during an APB reset raises no IRQ
    set_irq_enable(1);
    load_program("stop_in_reset");
    start_program();
    wait_model_pc(8'h03);
    to_reset_point();
    pulse_resets(0, 1, 200.0);
    irq_enabled = 0;
    wait_done(0, 0);
    check_sequencer();
  endtask

  // DR-16: resets swept over every APB cycle of a core-side access
  task automatic sweep_write(input int kind, input int k);
    bit [31:0] old_word, new_word, value, readback;
    bit        error, aborted, core, apb;
    core     = (kind != 0);
    apb      = (kind != 1);
    old_word = random_word();
    new_word = ~old_word ^ 32'(k);
    write_reg(UCODE + 12'h200, old_word);
    fork
      access(1, UCODE + 12'h200, new_word, 4'hF, value, error, aborted);
      begin
        @(negedge apb_clk);
        #(10.0 * real'(k) + 2.5);
        pulse_resets(core, apb, 40.0);
      end
    join
    if (core) wait_core_ready();
    else apb_cycles(2);
    if (apb) irq_enabled = 0;
    read_reg(UCODE + 12'h200, readback);
    if (!aborted && error && !core)
      fail($sformatf("sweep %0d/%0d: PSLVERR with only an APB reset", kind, k));
    if (!aborted && !error && readback !== new_word)
      fail($sformatf("sweep %0d/%0d: completed write left %08h", kind, k, readback));
    if (readback !== old_word && readback !== new_word)
      fail($sformatf("sweep %0d/%0d: UCODE[128] reads %08h, neither %08h nor %08h", kind, k,
                     readback, old_word, new_word));
    model.write_ucode(128, readback);
    value = random_word();
    write_reg(UCODE + 12'h204, value);
    check_reg(UCODE + 12'h204, value, $sformatf("sweep %0d/%0d: next access", kind, k));
  endtask

  task automatic sweep_start(input int k);
    bit [31:0] value, previous, current;
    bit        error, aborted, started;
    bit [7:0]  address;
    bit [11:0] block;
    address = (k % 2 == 0) ? 8'h90 : 8'h94;
    block   = (k % 2 == 0) ? 12'hABC : 12'h123;
    read_reg(ADDR, previous);
    fork
      access(1, START, {24'h0, address}, 4'hF, value, error, aborted);
      begin
        @(negedge apb_clk);
        #(10.0 * real'(k) + 2.5);
        pulse_resets(0, 1, 40.0);
      end
    join
    irq_enabled = 0;
    apb_cycles(4);
    read_reg(ADDR, current);
    started = (current[11:0] == block);
    if (!started && current !== previous)
      fail($sformatf("START sweep %0d: ADDR %08h, neither started nor unchanged", k, current));
    if (!aborted && !error && !started) fail($sformatf("START sweep %0d: completed without starting", k));
    if (!aborted && error) fail($sformatf("START sweep %0d: PSLVERR", k));
    if (started) begin
      model.start(address);
      void'(model.run_to_event(100));
    end
    check_sequencer();
  endtask

  task automatic sweep_read(input int k);
    bit [31:0] value, expected;
    bit        error, aborted;
    expected = model.seq_value();
    fork
      access(0, SEQ, 32'h0, 4'h0, value, error, aborted);
      begin
        @(negedge apb_clk);
        #(10.0 * real'(k) + 2.5);
        pulse_resets(1, 0, 40.0);
      end
    join
    if (aborted) fail($sformatf("SEQ sweep %0d: aborted without an APB reset", k));
    else if (!error && value !== expected && value !== 32'h0)
      fail($sformatf("SEQ sweep %0d: read %08h, expected %08h or 0", k, value, expected));
    wait_core_ready();
  endtask

  task automatic test_reset_sweep();
    power_on();
    run_program("clear_all");
    program_words[0] = 32'h1000_0ABC;
    program_words[1] = 32'hF000_0000;
    program_length   = 2;
    write_program(8'h90);
    program_words[0] = 32'h1000_0123;
    write_program(8'h94);
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < 11; k++) sweep_write(kind, k);
    for (int k = 0; k < 11; k++) sweep_start(k);
    run_program("clear_all");
    for (int k = 0; k < 11; k++) sweep_read(k);
    clear_irq();
    run_program("read_after");
    check_results(4'hF, 1);
  endtask

  // Every PSLVERR case, register details and the instruction set
  task automatic test_apb_errors();
    bit [11:0] unmapped [12];
    bit [11:0] read_only [10];
    bit [3:0]  strobes [6];
    bit [11:0] running_reads [3];
    bit [31:0] value;
    power_on();
    run_program("clear_all");

    unmapped  = '{12'h018, 12'h01C, 12'h0FC, 12'h3FC, 12'hC0C, 12'hC3C, 12'hC8C, 12'hD0C,
                  12'hDBC, 12'hE00, 12'hE7C, 12'hFFC};
    read_only = '{SEQ, ADDR, ARRFAIL, MAP, 12'hBFC, 12'hC80, 12'hD04, 12'hD88, 12'hC40, 12'hDFC};
    strobes   = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hE};
    running_reads = '{FAILBITS, MAP + 12'h300, POOL + 12'h01C};

    foreach (unmapped[i]) begin
      read_reg(unmapped[i], value, 1);
      write_reg(unmapped[i], 32'hFFFF_FFFF, 1);
    end

    // Every other word outside the map
    for (int address = 0; address < 4096; address += 4) begin
      if (address < 12'h018 || (address >= 12'h400 && address < 12'hC00)) continue;
      if (address < 12'hE00 && address >= 12'hC00 &&
          ((address & 12'h7F) < 12'h00C || (address & 12'h7F) >= 12'h040)) continue;
      read_reg(12'(address), value, 1);
      write_reg(12'(address), 32'hFFFF_FFFF, 1);
    end
    foreach (read_only[i]) write_reg(read_only[i], 32'hFFFF_FFFF, 1);
    check_sequencer();
    check_results(4'hF, 1);

    write_reg(UCODE + 12'h014, 32'h1234_5678);
    foreach (strobes[i]) write_reg(UCODE + 12'h014, 32'hFFFF_FFFF, 1, strobes[i]);
    check_reg(UCODE + 12'h014, 32'h1234_5678, "UCODE[5] after partial writes");

    // Address bits [1:0] are ignored
    write_reg(UCODE + 12'h009, 32'hCAFE_F00D);
    check_reg(UCODE + 12'h00B, 32'hCAFE_F00D, "UCODE[2] at 40B");
    check_reg(UCODE + 12'h008, 32'hCAFE_F00D, "UCODE[2]");
    write_reg(12'h003, 32'h0000_0001);
    check_reg(CTRL, 32'h1, "CTRL written at 003");

    // CTRL byte lane 0 and unused bits
    write_reg(CTRL, 32'hFFFF_FFFE, 0, 4'h1);
    check_reg(CTRL, 32'h0, "CTRL after a write of 0 to lane 0");
    write_reg(CTRL, 32'hFFFF_FFFF, 0, 4'hE);
    check_reg(CTRL, 32'h0, "CTRL after a write without lane 0");
    write_reg(CTRL, 32'hFFFF_FFFF, 0, 4'h1);
    check_reg(CTRL, 32'h1, "CTRL");
    irq_enabled = 1;
    check_reg(START, 32'h0, "START");

    // While a test runs
    load_program("long_loop");
    start_program();
    read_reg(UCODE, value, 1);
    write_reg(UCODE + 12'h004, 32'hF000_0001, 1);
    write_reg(START, 32'h0000_0003, 1);
    write_reg(SEQ, 32'h0, 1);
    write_reg(ADDR, 32'h0, 1);
    write_reg(ARRFAIL, 32'h0, 1);
    write_reg(MAP + 12'h104, 32'h0, 1);
    write_reg(USED, 32'h0, 1);
    check_reg(STATUS, 32'h1, "STATUS while running", 32'h17);
    foreach (running_reads[i]) checked_read(running_reads[i], value);
    read_reg(SEQ, value);
    wait_done();
    check_sequencer();
    check_program_unchanged(8'h00);

    // STATUS writes: only a 1 in bit 3 clears IRQ
    write_reg(STATUS, 32'h0);
    check_status(0, 1, 0);
    clear_irq();
    check_status(0, 1, 0);

    // During a long core reset
    to_reset_point();
    fork
      pulse_resets(1, 0, 300.0);
      begin
        apb_cycles(8);
        check_reg(STATUS, 32'h10, "STATUS in a core reset");
        if (sts_busy || sts_done || sts_fail) fail("status pins high in a core reset");
        read_reg(SEQ, value, 1);
        write_reg(UCODE + 12'h008, 32'h0, 1);
        read_reg(MAP, value, 1);
        write_reg(START, 32'h0, 1);
        write_reg(CTRL, 32'h0);
        check_reg(CTRL, 32'h0, "CTRL in a core reset");
      end
    join
    irq_enabled = 0;
    wait_core_ready();
    check_reset_values();

    // Instruction set, from 0xF8 across the wrap of PC
    u_ctrl.set_fail(2'd3, 12'hA0C, 4'b0101);
    set_irq_enable(1);
    run_program("semantics", 8'hF8);
  endtask

  // Random programs, faults and command timing, with a reset at a random point
  bit [11:0] random_blocks [4];

  task automatic random_faults();
    int count;
    bit [11:0] column;
    clear_faults();
    for (int n = 0; n < 4; n++) begin
      count = random_range(0, 5);
      for (int i = 0; i < count; i++) begin
        case (random_range(0, 3))
          0: column = 12'(random_range(4088, 4095));
          1: column = 12'((random_range(0, 1) != 0) ? 511 + random_range(0, 1) : 15 + random_range(0, 1));
          default: column = 12'(random_word());
        endcase
        add_fault(n, 4'(random_range(1, 3)), random_range(0, 1) != 0, 0,
                  random_blocks[random_range(0, 3)], column, random_word() | 32'h1);
      end
    end
  endtask

  function automatic void random_program(bit [7:0] base, int actions);
    bit [31:0] words [$];
    bit [3:0]  mask;
    bit [3:0]  pattern;
    bit [15:0] pattern_seed;
    bit [7:0]  top;
    bit        commanded;
    int        condition;
    commanded = 0;
    words.push_back(32'h1800_000F);
    words.push_back(32'h9000_0003);
    for (int a = 0; a < actions; a++) begin
      mask         = 4'(random_range(1, 15));
      pattern      = 4'(random_range(0, 15));
      pattern_seed = 16'(random_word());
      case (random_range(0, 7))
        0, 1, 2: begin
          commanded = 1;
          words.push_back(32'h1800_0000 | 32'(mask));
          words.push_back(32'h1000_0000 | 32'(random_blocks[random_range(0, 3)]));
          words.push_back(32'h1400_0000 | 32'(random_range(0, 1023)));
          words.push_back(32'h5000_0000 | (32'(pattern) << 20) | 32'(pattern_seed));
          words.push_back(32'h6000_0001);
          words.push_back(32'h6000_0000);
          if (random_range(0, 5) == 0) pattern = 4'(random_range(0, 15));
          words.push_back(32'h5800_0000 | (32'(random_range(0, 7)) << 24) | (32'(pattern) << 20) |
                          32'(pattern_seed));
          words.push_back(32'h7000_0000);
          if (random_range(0, 1) != 0) begin
            top = base + 8'(words.size() + 2);
            words.push_back(32'h8000_0000 | (32'(random_range(0, 1)) << 27) |
                            (32'(random_range(1, 3)) << 24) | 32'(top));
            words.push_back(32'h6000_0000);
          end
        end
        3: begin
          commanded = 1;
          words.push_back(32'h1800_0000 | 32'(mask));
          words.push_back(32'h1000_0000 | 32'(random_blocks[random_range(0, 3)]));
          words.push_back(32'h6000_0002);
          words.push_back(32'h6000_0000);
          words.push_back(32'h5800_0000 | (32'(random_range(0, 7)) << 24) | (32'(random_range(0, 1)) << 20));
          words.push_back(32'h7000_0000);
        end
        4: begin
          commanded = 1;
          words.push_back(32'h6000_0000 | 32'(random_range(0, 3)));
          top = base + 8'(words.size() + 2);
          words.push_back(32'h8400_0000 | (32'(random_range(0, 1)) << 27) | 32'(top));
          words.push_back(32'h2400_0000 | 32'(random_range(1, 4095)));
        end
        5: begin
          words.push_back(32'h3800_0000 | 32'(random_range(1, 3)));
          top = base + 8'(words.size());
          words.push_back(32'h2000_0000 | 32'(random_range(0, 4095)));
          words.push_back((32'(10 + random_range(0, 4)) << 28) | (random_word() & 32'h0FFF_FFFF));
          words.push_back(32'h4800_0000 | 32'(top));
        end
        6: begin
          words.push_back(32'h1800_0000 | 32'(mask));
          words.push_back(32'h9000_0000 | 32'(random_range(0, 3)));
          words.push_back(32'h1800_0000);
          words.push_back(32'h5800_0000 | 32'(random_word() & 32'h07FF_FFFF));
        end
        default: begin
          words.push_back(32'h1C00_0000 | (random_word() & 32'h0000_3FFF));
          words.push_back(32'h1800_0000 | 32'(mask));
          words.push_back(32'h7000_0000);
          top = base + 8'(words.size() + 2);
          condition = random_range(0, 7);
          if (condition == 4 && !commanded) condition = 5;
          words.push_back(32'h8000_0000 | (32'(random_range(0, 1)) << 27) |
                          (32'(condition) << 24) | 32'(top));
          words.push_back(32'h6000_0000);
        end
      endcase
    end
    words.push_back(32'h7000_0000);
    words.push_back(32'hF000_0000 | 32'(random_range(0, 1)));
    program_length = words.size();
    for (int i = 0; i < program_length; i++) program_words[i] = words[i];
  endfunction

  task automatic random_reads(input int count);
    bit [31:0] value;
    bit [11:0] address;
    int        lane;
    for (int i = 0; i < count; i++) begin
      lane = random_range(0, 3);
      case (random_range(0, 5))
        0: address = 12'(random_range(1, 5) * 4);
        1: address = FAILBITS + 12'(128 * lane);
        2: address = FLAGS + 12'(128 * lane);
        3: address = USED + 12'(128 * lane);
        4: address = POOL + 12'(128 * lane + 4 * random_range(0, 15));
        default: address = MAP + 12'(256 * lane + 4 * random_range(0, 63));
      endcase
      checked_read(address, value);
    end
  endtask

  task automatic random_reset();
    int      kind;
    int      delay;
    int      irq;
    realtime busy_fall;
    bit      core, apb;
    string   which;
    delay = random_range(0, 5000);
    kind  = random_range(0, 2);
    core  = (kind != 0);
    apb   = (kind != 1);
    while (delay > 0 && model.running) begin
      random_reads(1);
      delay -= 60;
    end
    to_reset_point();
    which = core ? (apb ? "both" : "core") : "APB";
    $display("%s reset at core edge %0d, model %s at %02h", which, core_edge, model.state.name(),
             model.pc);
    pulse_resets(core, apb, (random_range(0, 2) == 0) ? 40.0 + real'(random_range(0, 80)) : 40.0);
    if (apb) irq_enabled = 0;

    if (core) begin
      first_access_after_reset(SEQ, 32'h0);
      wait_core_ready();
      clear_irq();
      check_status(0, 0, 0);
      check_reset_values();
      check_maps_kept();
      run_program("clear_all");
    end else begin
      // IRQ is raised only by a test that ends after the APB reset
      while (model.running || !synced) @(negedge core_clk);
      busy_fall = edge_time(model.stop_cycle + 1 + offset);
      if (!program_visible) irq = 2;
      else if (busy_fall > apb_reset_rise + 3.0 * apb_period) irq = 1;
      else if (busy_fall < apb_reset_rise) irq = 0;
      else irq = 2;
      wait_done(irq, 0);
      check_sequencer();
      clear_irq();
    end
  endtask

  task automatic test_random();
    bit [7:0] base;
    power_on();
    for (int i = 0; i < 4; i++) random_blocks[i] = 12'(random_word());
    random_faults();
    u_ctrl.latency  = '{random_range(0, 30), random_range(0, 60), random_range(50, 600), random_range(0, 20)};
    u_ctrl.jitter   = random_range(0, 5);
    u_ctrl.ack_hold = random_range(0, 3);
    for (int i = 0; i < 6; i++)
      u_ctrl.set_fail(2'(random_range(0, 3)), random_blocks[random_range(0, 3)], 4'(random_word()));

    // Two programs cut by a reset at a random point, then one that runs to its end
    for (int round = 0; round < 3; round++) begin
      set_irq_enable(1);
      base = 8'(random_word());
      random_program(base, random_range(3, 6));
      write_program(base);
      start_program(base);
      if (round < 2) random_reset();
      else begin
        while (model.running) random_reads(1);
        wait_done();
        check_sequencer();
        clear_irq();
      end
      check_results(4'hF, 1);
    end
  endtask

  // A run can end with map_reads after another test (latency+map_reads), each from its own
  // power-on. The one call of each test keeps the compiled bench small.
  task automatic run_test();
    string name;
    bit    map_reads;
    name      = test_name;
    map_reads = 0;
    if (name.len() > 10 && name.substr(name.len() - 10, name.len() - 1) == "+map_reads") begin
      name      = name.substr(0, name.len() - 11);
      map_reads = 1;
    end
    case (name)
      "workload":      test_workload();
      "repair":        test_repair();
      "latency":       test_latency();
      "stalls":        test_stalls();
      "resets":        test_resets();
      "reset_traffic": test_reset_traffic();
      "reset_sweep":   test_reset_sweep();
      "apb_errors":    test_apb_errors();
      "random":        test_random();
      "map_reads":     map_reads = 1;
      default:         fail({"unknown test ", name});
    endcase
    if (map_reads) test_map_reads();
  endtask
