// Self-checking top-level testbench of scarban_bist
`timescale 1ns/1ps

module scarban_bist_tb;
  import scarban_model_pkg::*;

  // Equal to the design's default, which the bench cannot see
  localparam int REPAIR_DOMAINS = 8;

  localparam bit [11:0] CTRL     = 12'h000;
  localparam bit [11:0] STATUS   = 12'h004;
  localparam bit [11:0] START    = 12'h008;
  localparam bit [11:0] SEQ      = 12'h00C;
  localparam bit [11:0] ADDR     = 12'h010;
  localparam bit [11:0] ARRFAIL  = 12'h014;
  localparam bit [11:0] UCODE    = 12'h400;
  localparam bit [11:0] MAP      = 12'h800;
  localparam bit [11:0] FAILBITS = 12'hC00;
  localparam bit [11:0] FLAGS    = 12'hC04;
  localparam bit [11:0] USED     = 12'hC08;
  localparam bit [11:0] POOL     = 12'hC40;

  localparam bit [31:0] NO_WORD  = 32'hEEEE_EEEE;

  // Clocks and resets
  real  core_period;
  real  apb_period;
  real  apb_phase;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_presetn;

  // Design ports
  logic         apb_psel, apb_penable, apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic         sts_busy, sts_done, sts_fail, sts_irq;
  logic         arr_req;
  logic [1:0]   arr_op;
  logic [3:0]   arr_plane;
  logic [11:0]  arr_block;
  logic [9:0]   arr_wl;
  logic         arr_ack;
  logic [3:0]   arr_fail;
  logic [127:0] pb0_rdata, pb1_rdata, pb2_rdata, pb3_rdata;
  logic [127:0] pb0_wdata, pb1_wdata, pb2_wdata, pb3_wdata;
  logic         pb0_ren, pb1_ren, pb2_ren, pb3_ren;
  logic         pb0_wen, pb1_wen, pb2_wen, pb3_wen;
  logic         scan_clk, scan_en, scan_mode;
  logic [15:0]  scan_in, scan_out;

  logic         command_done;
  logic [1:0]   command_op;
  logic [3:0]   command_plane;
  logic [11:0]  command_block;
  logic [9:0]   command_wl;

  assign scan_clk  = 1'b0;
  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = '0;

  scarban_bist dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .sts_busy    (sts_busy),
    .sts_done    (sts_done),
    .sts_fail    (sts_fail),
    .sts_irq     (sts_irq),
    .arr_req     (arr_req),
    .arr_op      (arr_op),
    .arr_plane   (arr_plane),
    .arr_block   (arr_block),
    .arr_wl      (arr_wl),
    .arr_ack     (arr_ack),
    .arr_fail    (arr_fail),
    .pb0_rdata   (pb0_rdata),
    .pb0_ren     (pb0_ren),
    .pb0_wdata   (pb0_wdata),
    .pb0_wen     (pb0_wen),
    .pb1_rdata   (pb1_rdata),
    .pb1_ren     (pb1_ren),
    .pb1_wdata   (pb1_wdata),
    .pb1_wen     (pb1_wen),
    .pb2_rdata   (pb2_rdata),
    .pb2_ren     (pb2_ren),
    .pb2_wdata   (pb2_wdata),
    .pb2_wen     (pb2_wen),
    .pb3_rdata   (pb3_rdata),
    .pb3_ren     (pb3_ren),
    .pb3_wdata   (pb3_wdata),
    .pb3_wen     (pb3_wen),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic models_on;

  page_buffer #(.PLANE(0)) u_pb0 (
    .core_clk(core_clk), .core_rst_n(core_rst_n && models_on), .ren(pb0_ren), .wen(pb0_wen),
    .wdata(pb0_wdata), .rdata(pb0_rdata), .command_done(command_done), .command_op(command_op),
    .command_plane(command_plane), .command_block(command_block), .command_wl(command_wl));
  page_buffer #(.PLANE(1)) u_pb1 (
    .core_clk(core_clk), .core_rst_n(core_rst_n && models_on), .ren(pb1_ren), .wen(pb1_wen),
    .wdata(pb1_wdata), .rdata(pb1_rdata), .command_done(command_done), .command_op(command_op),
    .command_plane(command_plane), .command_block(command_block), .command_wl(command_wl));
  page_buffer #(.PLANE(2)) u_pb2 (
    .core_clk(core_clk), .core_rst_n(core_rst_n && models_on), .ren(pb2_ren), .wen(pb2_wen),
    .wdata(pb2_wdata), .rdata(pb2_rdata), .command_done(command_done), .command_op(command_op),
    .command_plane(command_plane), .command_block(command_block), .command_wl(command_wl));
  page_buffer #(.PLANE(3)) u_pb3 (
    .core_clk(core_clk), .core_rst_n(core_rst_n && models_on), .ren(pb3_ren), .wen(pb3_wen),
    .wdata(pb3_wdata), .rdata(pb3_rdata), .command_done(command_done), .command_op(command_op),
    .command_plane(command_plane), .command_block(command_block), .command_wl(command_wl));

  array_controller u_ctrl (
    .core_clk(core_clk), .arr_req(arr_req && models_on), .arr_op(arr_op), .arr_plane(arr_plane),
    .arr_block(arr_block), .arr_wl(arr_wl), .arr_ack(arr_ack), .arr_fail(arr_fail),
    .command_done(command_done), .command_op(command_op), .command_plane(command_plane),
    .command_block(command_block), .command_wl(command_wl));

  apb_master u_apb (
    .pclk(apb_clk), .presetn(apb_presetn), .psel(apb_psel), .penable(apb_penable),
    .pwrite(apb_pwrite), .paddr(apb_paddr), .pwdata(apb_pwdata), .pstrb(apb_pstrb),
    .pprot(apb_pprot), .prdata(apb_prdata), .pready(apb_pready), .pslverr(apb_pslverr));

  scarban_model model;

  string test_name;
  int    seed;
  int    failures;
  bit [31:0] random_state;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (%0t, core edge %0d)", message, $realtime, core_edge);
    if (failures >= 20) begin
      print_figures();
      $display("BENCH FAIL stopped after %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Core edges and the reset as the design's synchronizer sees it
  longint  core_edge;
  realtime core_edge_time;
  bit      core_sync1, core_sync2;
  bit      core_reset_now;
  bit      armed;

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time = $realtime;
    core_reset_now = !core_sync2;
    core_sync2     = core_sync1;
    core_sync1     = core_rst_n;
    if (core_reset_now) armed = 1;
  end

  function automatic realtime edge_time(longint e);
    return core_edge_time - real'(core_edge - e) * core_period;
  endfunction

  // APB side: outputs launched at an edge in reset are checked at the next edge
  bit      apb_sync1, apb_sync2;
  bit      apb_reset_now;
  bit      apb_check;
  bit      apb_armed;
  realtime apb_reset_rise;
  realtime core_reset_rise;
  realtime last_done_low;

  always @(posedge apb_clk) begin
    if (apb_check && (apb_pready || apb_pslverr || apb_prdata != 0 || sts_irq))
      fail($sformatf("APB outputs not low in APB reset (pready %b pslverr %b prdata %h irq %b)",
                     apb_pready, apb_pslverr, apb_prdata, sts_irq));
    apb_reset_now = !apb_sync2;
    apb_sync2     = apb_sync1;
    apb_sync1     = apb_presetn;
    if (apb_reset_now) apb_armed = 1;
    apb_check = apb_reset_now && apb_armed;

    if (!sts_done) last_done_low = $realtime;
  end

  // Comparison with the model at every core edge
  bit       synced;
  longint   offset;
  bit       program_visible;
  realtime  start_setup_time;
  realtime  start_done_time;
  bit       start_written;
  realtime  start_edge_time;
  bit       start_checked;

  bit       page_open;
  bit [3:0] page_planes;
  bit       page_read;
  longint   page_first;
  longint   page_last;
  int       page_strobes;
  longint   last_read_sample;
  bit       read_seen;
  int       pages_seen;
  int       pages_cut;
  int       page_cycles_max;
  int       latency_max;
  int       probes;
  int       mismatches;
  bit       req_prev;
  // Edges spent by the model in a command handshake, page stream, WAIT, running cycle, clear
  int       state_edges [5];
  // Core edge c is cycle c - history_offset of the model while history_aligned is set
  longint   history_offset;
  bit       history_aligned;
  int       reads_checked;
  int       reads_changing;
  int       reads_unknown;

  // A read during a test, served in some cycle from core edge first to last
  typedef struct {
    bit [11:0] address;
    bit [31:0] value;
    longint    first;
    longint    last;
    realtime   setup;
    realtime   done;
  } test_read_t;

  test_read_t reads_waiting [$];

  function automatic void check_start_window();
    if (!start_written || start_checked || !program_visible || !synced) return;
    start_checked = 1;
    if (start_edge_time <= start_setup_time || start_edge_time >= start_done_time)
      fail($sformatf("first instruction at %0t is outside the START transfer (%0t to %0t)",
                     start_edge_time, start_setup_time, start_done_time));
  endfunction

  function automatic void close_page(bit cut);
    int cycles;
    page_open = 0;
    if (cut) begin
      pages_cut++;
      return;
    end
    // DR-9: every page takes exactly 1,024 edges
    cycles = int'(page_last - page_first + 1);
    pages_seen++;
    if (cycles > page_cycles_max) page_cycles_max = cycles;
    if (cycles != 1024) fail($sformatf("page_cycles %0d, expected 1024", cycles));
    // A WAIT measures the page before it only when that page was a read
    read_seen = page_read;
    if (page_read) last_read_sample = page_last + 2;
  endfunction

  // After a few differences the model has lost step, so the comparison stops there
  function automatic void mismatch(string what);
    mismatches++;
    if (mismatches <= 4) fail({"port trace differs from the model: ", what});
    if (mismatches == 4) $display("BENCH FAIL port comparison stopped");
  endfunction

  always @(negedge core_clk) begin
    bit [3:0]   ren, wen;
    bit [127:0] wdata [4];
    bit         outputs_high;

    ren      = {pb3_ren, pb2_ren, pb1_ren, pb0_ren};
    wen      = {pb3_wen, pb2_wen, pb1_wen, pb0_wen};
    wdata[0] = pb0_wdata;
    wdata[1] = pb1_wdata;
    wdata[2] = pb2_wdata;
    wdata[3] = pb3_wdata;
    outputs_high = arr_req || ren != 0 || wen != 0 ||
                   (pb0_wdata | pb1_wdata | pb2_wdata | pb3_wdata) != 0;

    if (!armed) begin
      // nothing is judged before the reset has acted
    end else if (core_reset_now) begin
      // DR-11: outputs launched from the third edge after core_rst_n falls are low
      if (outputs_high)
        fail($sformatf("core outputs not low in core reset (req %b ren %b wen %b)", arr_req, ren, wen));
      if (page_open) close_page(1);
      model.core_reset();
      // The model stands still in a reset and resumes with the core's next edge
      if (!synced) begin
        history_aligned = 0;
        drop_reads();
      end
      history_offset = core_edge - model.now;
      synced   = 1;
      req_prev = 0;
    end else begin
      if (!synced && (arr_req || ren != 0 || wen != 0)) begin
        synced          = 1;
        offset          = core_edge - (model.now + 1);
        start_edge_time = edge_time(model.start_cycle + offset);
        check_start_window();
        history_offset  = offset;
        history_aligned = 1;
        while (reads_waiting.size() > 0) judge_read(reads_waiting.pop_front());
      end

      if (synced) begin
        if (mismatches >= 4) begin
          // only the port figures are still measured
        end else if (arr_req !== model.command.req)
          mismatch($sformatf("arr_req %b, model %b", arr_req, model.command.req));
        else if (arr_req && {arr_op, arr_plane, arr_block, arr_wl} !==
                 {model.command.op, model.command.plane, model.command.block, model.command.wl})
          mismatch($sformatf("command op %0d plane %h block %03h wl %03h, model op %0d plane %h block %03h wl %03h",
                             arr_op, arr_plane, arr_block, arr_wl, model.command.op,
                             model.command.plane, model.command.block, model.command.wl));
        for (int n = 0; n < 4 && mismatches < 4; n++) begin
          if (ren[n] !== model.ren[n] || wen[n] !== model.wen[n])
            mismatch($sformatf("plane %0d ren %b wen %b, model ren %b wen %b", n, ren[n], wen[n],
                               model.ren[n], model.wen[n]));
          else if (wen[n] && wdata[n] !== model.wdata[n])
            mismatch($sformatf("plane %0d wdata %h, model %h", n, wdata[n], model.wdata[n]));
        end

        // A page ends with its 1,024th strobe, so a gap lengthens page_cycles
        if ((ren | wen) != 0) begin
          if (!page_open) begin
            page_open    = 1;
            page_planes  = ren | wen;
            page_read    = ren != 0;
            page_first   = core_edge;
            page_strobes = 0;
          end else if ((ren | wen) != page_planes) begin
            fail($sformatf("planes %b strobe in a page of planes %b", ren | wen, page_planes));
          end
          page_last = core_edge;
          page_strobes++;
          if (page_strobes == 1024) close_page(0);
        end

        if (arr_req && !req_prev && model.probe && read_seen) begin
          probes++;
          if (int'(core_edge - 3 - last_read_sample) > latency_max)
            latency_max = int'(core_edge - 3 - last_read_sample);
        end
        req_prev = arr_req;

        model.advance(arr_ack, arr_fail, {pb3_rdata, pb2_rdata, pb1_rdata, pb0_rdata});
        if (model.running) begin
          if (model.state == SEQ_REQUEST) state_edges[0]++;
          else if (model.state == SEQ_WAIT) state_edges[2]++;
          else if (model.state == SEQ_EXEC) state_edges[3]++;
          else if (model.ren != 0 || model.wen != 0) state_edges[1]++;
          else state_edges[4]++;
        end
        if (model.error != "") begin
          fail({"model: ", model.error});
          model.error = "";
        end
      end
    end
  end

  // APB access helpers
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        input bit [3:0] strobe, output bit [31:0] read_data, output bit error,
                        output bit aborted);
    int waits;
    u_apb.transfer(write, address, data, strobe, read_data, error, aborted, waits);
    // CTRL and STATUS complete in their first access cycle once the bridge is out of reset
    if (!aborted && address[11:3] == 0 && waits != 0 &&
        u_apb.setup_time > apb_reset_rise + 3.0 * apb_period)
      fail($sformatf("APB-side register %03h took %0d wait states", address, waits));
  endtask

  task automatic write_reg(input bit [11:0] address, input bit [31:0] data,
                           input bit expect_error = 0, input bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    bit        error, aborted;
    access(1, address, data, strobe, unused, error, aborted);
    if (aborted) fail($sformatf("write to %03h aborted", address));
    else if (error != expect_error)
      fail($sformatf("write %08h to %03h: PSLVERR %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data,
                          input bit expect_error = 0);
    bit error, aborted;
    access(0, address, 32'h0, 4'h0, data, error, aborted);
    if (aborted) fail($sformatf("read of %03h aborted", address));
    else if (error != expect_error)
      fail($sformatf("read of %03h: PSLVERR %b, expected %b", address, error, expect_error));
  endtask

  task automatic check_reg(input bit [11:0] address, input bit [31:0] expected, input string what,
                           input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    read_reg(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h", what, address, value & mask, expected & mask));
  endtask

  // Reads while a test runs. A read is served in some cycle from the first core edge after
  // the APB access phase begins to the last one before PREADY is sampled.
  function automatic longint edge_before(realtime t);
    return core_edge - longint'($ceil((core_edge_time - t) / core_period));
  endfunction

  task automatic checked_read(input bit [11:0] address, output bit [31:0] value);
    bit         error, aborted;
    test_read_t read;
    access(0, address, 32'h0, 4'h0, value, error, aborted);
    if (aborted) return;
    if (error) begin
      fail($sformatf("read of %03h during a test: PSLVERR", address));
      return;
    end
    if (address == START && value != 0) fail($sformatf("START reads %08h during a test, expected 0", value));
    if (address[11:10] != 2'b10 && address[11:9] != 3'b110) return;
    read = '{address: address, value: value, first: edge_before(u_apb.setup_time + apb_period / 2.0) + 1,
             last: edge_before(u_apb.done_time), setup: u_apb.setup_time, done: u_apb.done_time};

    // Before the first port event of a program the model's cycles are not yet placed, so the
    // read waits for it
    if (history_aligned) judge_read(read);
    else reads_waiting.push_back(read);
  endtask

  // A program with no port event, or a reset before its first, never places them
  function automatic void drop_reads();
    reads_unknown += reads_waiting.size();
    reads_waiting.delete();
  endfunction

  function automatic void judge_read(test_read_t read);
    if (mismatches != 0) reads_unknown++;
    else if (read.address[11:10] == 2'b10) check_map_read(read);
    else check_result_read(read);
  endfunction

  // A map read returns the entry as the SRAM held it in a cycle in which the lane had no
  // queued entry left to write and no clear, so it holds every entry written before the request
  function automatic void check_map_read(test_read_t read);
    bit        known, free_seen, unknown_seen;
    bit [27:0] entry;
    string     seen, what;
    int        n, k;
    longint    first, last;
    n            = int'(read.address[9:8]);
    k            = int'(read.address[7:2]);
    first        = read.first - history_offset;
    last         = read.last - history_offset;
    free_seen    = 0;
    unknown_seen = 0;
    seen         = "";
    for (longint c = first; c <= last; c++)
      if (model.lane[n].map_busy(c)) begin
        reads_changing++;
        break;
      end
    for (longint c = first; c <= last; c++) begin
      if (model.lane[n].map_busy(c)) continue;
      entry = model.lane[n].map_at(k, c, known);
      if (!known) begin
        unknown_seen = 1;
        continue;
      end
      free_seen = 1;
      if ({4'b0, entry} == read.value) begin
        reads_checked++;
        return;
      end
    end
    if (unknown_seen) begin
      reads_unknown++;
      return;
    end
    for (longint c = first; c <= last; c++) begin
      entry = model.lane[n].map_at(k, c, known);
      if (c > first && model.lane[n].map_busy(c) == model.lane[n].map_busy(c - 1) &&
          entry == model.lane[n].map_at(k, c - 1, known))
        continue;
      seen = {seen, $sformatf(", %0d ", c + history_offset)};
      if (model.lane[n].map_busy(c)) seen = {seen, "busy "};
      seen = {seen, $sformatf("%07h", entry)};
    end
    if (free_seen) what = "the model's entry from each core edge on (busy: a queued entry or a clear)";
    else what = "and the lane is busy in every cycle of the read";
    fail($sformatf("MAP[%0d][%0d] read from %0t to %0t (core edges %0d to %0d) returned %08h, %s%s", n, k,
                   read.setup, read.done, read.first, read.last, read.value, what, seen));
  endfunction

  // FAILBITS, FLAGS, USED and POOL return a value held in some cycle of the access. The design
  // shows a beat's grants two edges and its failing bits four edges after the model.
  function automatic void check_result_read(test_read_t read);
    results_t  values [$];
    bit [31:0] expected [$];
    bit [31:0] held;
    int        n, d;
    string     seen, name;
    n = int'(read.address[8:7]);
    d = int'(read.address[5:2]);
    model.lane[n].results_between(read.first - history_offset - 4, read.last - history_offset, values);
    foreach (values[i]) begin
      case (read.address[6:2])
        5'd0: held = 32'(values[i].failbits);
        5'd1: held = 32'(values[i].flags);
        5'd2: held = 32'(values[i].used);
        default: held = 32'(values[i].pools[4*d +: 4]);
      endcase
      if (expected.size() == 0 || expected[$] != held) expected.push_back(held);
    end
    if (expected.size() > 1) reads_changing++;
    foreach (expected[i])
      if (expected[i] == read.value) begin
        reads_checked++;
        return;
      end
    case (read.address[6:2])
      5'd0: name = $sformatf("FAILBITS[%0d]", n);
      5'd1: name = $sformatf("FLAGS[%0d]", n);
      5'd2: name = $sformatf("USED[%0d]", n);
      default: name = $sformatf("POOL[%0d][%0d]", n, d);
    endcase
    seen = "";
    foreach (expected[i]) seen = {seen, $sformatf(" %0h", expected[i])};
    fail($sformatf("%s read from %0t to %0t (core edges %0d to %0d) returned %0h, the model's values:%s",
                   name, read.setup, read.done, read.first, read.last, read.value, seen));
  endfunction

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Resets start 0.2 ns after a falling core edge, away from every clock edge
  task automatic to_reset_point();
    @(negedge core_clk);
    #0.2;
  endtask

  task automatic pulse_resets(input bit core, input bit apb, input real length_ns);
    if (core) core_rst_n = 0;
    if (apb) apb_presetn = 0;
    #(length_ns);
    if (core) begin
      core_rst_n      = 1;
      core_reset_rise = $realtime;
    end
    if (apb) begin
      apb_presetn    = 1;
      apb_reset_rise = $realtime;
    end
  endtask

  // STATUS.CORE_RESET reads 0 at most 3 core and 3 APB edges after the rise
  task automatic wait_core_ready();
    bit [31:0] value;
    realtime   limit;
    limit = core_reset_rise + 3.0 * core_period + 3.0 * apb_period;
    for (int k = 0; k < 50; k++) begin
      read_reg(STATUS, value);
      if (!value[4]) return;
      if (u_apb.setup_time > limit)
        fail($sformatf("STATUS.CORE_RESET still 1 in a read from %0t, the core reset rose at %0t",
                       u_apb.setup_time, core_reset_rise));
    end
    fail("STATUS.CORE_RESET never returned to 0");
  endtask

  // Microcode
  bit [31:0] program_words [256];
  int        program_length;

  task automatic load_program(input string name, input bit [7:0] base = 8'h00);
    bit [31:0] words [256];
    string     file;
    foreach (words[i]) words[i] = NO_WORD;
    file = {"tests/cases/", name, ".hex"};
    $readmemh(file, words);
    program_length = 0;
    while (program_length < 256 && words[program_length] != NO_WORD) program_length++;
    if (program_length == 0) begin
      fail({"no microcode in ", file});
      return;
    end
    for (int i = 0; i < program_length; i++) program_words[i] = words[i];
    write_program(base);
  endtask

  task automatic write_program(input bit [7:0] base);
    for (int i = 0; i < program_length; i++) begin
      write_reg(UCODE + 12'(4 * ((int'(base) + i) % 256)), program_words[i]);
      model.write_ucode((int'(base) + i) % 256, program_words[i]);
    end
  endtask

  task automatic start_program(input bit [7:0] address = 8'h00);
    bit [31:0] status;
    if (!model.lanes_idle() || model.running) fail("bench: START with the model busy");
    model.start(address);
    program_visible = model.run_to_event(400000);
    if (model.error != "") begin
      fail({"model: ", model.error});
      model.error = "";
    end
    start_written = 0;
    start_checked = 0;
    synced        = !program_visible;
    history_aligned = 0;
    drop_reads();
    write_reg(START, {24'h0, address});
    start_setup_time = u_apb.setup_time;
    start_done_time  = u_apb.done_time;
    start_written    = 1;
    check_start_window();
    read_reg(STATUS, status);
    if (!status[0] && !status[1]) fail($sformatf("STATUS %02h after START: neither BUSY nor DONE", status));
  endtask

  bit irq_enabled;
  bit irq_expected;
  bit irq_known;

  // The test ends: sts_done rises no later than three APB periods after BUSY falls.
  // irq is 1 or 0, or 2 where either is allowed.
  task automatic wait_done(input int irq = 1, input bit check_timing = 1);
    realtime deadline;
    realtime busy_fall;
    deadline = $realtime + 400000.0;
    while (model.running || !synced) begin
      @(negedge core_clk);
      if ($realtime > deadline) begin
        fail("program did not reach STOP in the model");
        return;
      end
    end
    if (program_visible && check_timing) begin
      busy_fall = edge_time(model.stop_cycle + 1 + offset);
      while (!sts_done || $realtime < busy_fall) begin
        @(posedge apb_clk);
        if ($realtime > busy_fall + 3.0 * apb_period + 0.001) begin
          fail($sformatf("sts_done not high by %0t, BUSY fell at %0t", $realtime, busy_fall));
          break;
        end
      end
      // A program shorter than the synchronizers may never show DONE low
      if (busy_fall > start_done_time + 2.0 * apb_period && last_done_low < busy_fall)
        fail($sformatf("sts_done high since %0t, before BUSY fell at %0t", last_done_low, busy_fall));
    end
    apb_cycles(2);
    while (!sts_done || !apb_presetn || apb_reset_now) begin
      @(posedge apb_clk);
      if ($realtime > deadline) begin
        fail("sts_done never rose");
        return;
      end
    end
    apb_cycles(3);
    irq_expected = (irq == 1);
    irq_known    = (irq != 2);
    check_status(0, 1, model.stop_fail);
    irq_known = 1;
    // Both have stopped, so every later cycle of the model holds the design's values
    history_aligned = 1;
    drop_reads();
  endtask

  task automatic check_status(input bit busy, input bit done, input bit failed);
    bit [31:0] expected;
    expected = {27'b0, 1'b0, irq_expected, failed, done, busy};
    check_reg(STATUS, expected, "STATUS", irq_known ? 32'hFFFF_FFFF : 32'hFFFF_FFF7);
    if (sts_busy !== busy || sts_done !== done || sts_fail !== failed ||
        (irq_known && sts_irq !== (irq_expected && irq_enabled)))
      fail($sformatf("status pins busy %b done %b fail %b irq %b, STATUS %02h", sts_busy, sts_done,
                     sts_fail, sts_irq, expected));
  endtask

  task automatic clear_irq();
    write_reg(STATUS, 32'h8);
    irq_expected = 0;
  endtask

  task automatic set_irq_enable(input bit enable);
    write_reg(CTRL, {31'b0, enable});
    irq_enabled = enable;
  endtask

  task automatic run_program(input string name, input bit [7:0] base = 8'h00);
    load_program(name, base);
    start_program(base);
    wait_done();
    check_sequencer();
    clear_irq();
  endtask

  task automatic check_sequencer();
    check_reg(SEQ, model.seq_value(), "SEQ");
    check_reg(ADDR, model.addr_value(), "ADDR");
    check_reg(ARRFAIL, model.arrfail_value(), "ARRFAIL", model.arrfail_known ? 32'h1F : 32'h10);
  endtask

  // Results of the planes in mask. maps = 1 reads the granted entries and the next free
  // entry of every domain, maps = 2 every entry.
  task automatic check_results(input bit [3:0] planes, input int maps);
    for (int n = 0; n < 4; n++) begin
      if (!planes[n]) continue;
      check_reg(FAILBITS + 12'(n * 128), 32'(model.lane[n].failbits), $sformatf("FAILBITS[%0d]", n));
      check_reg(FLAGS + 12'(n * 128), model.lane[n].flags_value(), $sformatf("FLAGS[%0d]", n));
      check_reg(USED + 12'(n * 128), 32'(model.lane[n].used), $sformatf("USED[%0d]", n));
      for (int d = 0; d < 16; d++)
        check_reg(POOL + 12'(n * 128 + 4 * d), model.lane[n].pool_value(d),
                  $sformatf("POOL[%0d][%0d]", n, d));
      if (maps != 0) check_map(n, maps == 2);
    end
  endtask

  task automatic check_map(input int n, input bit every = 0);
    bit free_seen;
    int spares;
    spares = 64 / REPAIR_DOMAINS;
    for (int d = 0; d < REPAIR_DOMAINS; d++) begin
      free_seen = 0;
      for (int k = d * spares; k < (d + 1) * spares; k++) begin
        if (!model.lane[n].map_known[k]) continue;
        if (!every && model.lane[n].map[k] == 0) begin
          if (free_seen) continue;
          free_seen = 1;
        end
        check_reg(MAP + 12'(n * 256 + 4 * k), {4'b0, model.lane[n].map[k]},
                  $sformatf("MAP[%0d][%0d]", n, k));
      end
    end
  endtask

  task automatic check_reset_values();
    check_reg(SEQ, 32'h0, "SEQ after core reset");
    check_reg(ADDR, 32'h0, "ADDR after core reset");
    check_reg(ARRFAIL, 32'h0, "ARRFAIL after core reset");
    check_results(4'hF, 0);
  endtask

  task automatic load_faults(input string name);
    string file;
    file = {"tests/cases/", name, ".hex"};
    u_pb0.clear_faults();
    u_pb1.clear_faults();
    u_pb2.clear_faults();
    u_pb3.clear_faults();
    u_pb0.load_faults(file);
    u_pb1.load_faults(file);
    u_pb2.load_faults(file);
    u_pb3.load_faults(file);
    if (u_pb0.faults.size() + u_pb1.faults.size() + u_pb2.faults.size() + u_pb3.faults.size() == 0)
      fail({"no faults in ", file});
  endtask

  task automatic add_fault(input int plane, input bit [3:0] kind, input bit every_block,
                           input bit every_column, input bit [11:0] block, input bit [11:0] column,
                           input bit [31:0] mask);
    case (plane)
      0: u_pb0.add_fault(kind, every_block, every_column, block, column, mask);
      1: u_pb1.add_fault(kind, every_block, every_column, block, column, mask);
      2: u_pb2.add_fault(kind, every_block, every_column, block, column, mask);
      default: u_pb3.add_fault(kind, every_block, every_column, block, column, mask);
    endcase
  endtask

  task automatic clear_faults();
    u_pb0.clear_faults();
    u_pb1.clear_faults();
    u_pb2.clear_faults();
    u_pb3.clear_faults();
  endtask

  // Power-on: both resets together, then the counts and maps cleared
  task automatic power_on();
    core_rst_n  = 0;
    apb_presetn = 0;
    #(60.0);
    models_on = 1;
    @(negedge apb_clk);
    #0.2;
    core_rst_n      = 1;
    apb_presetn     = 1;
    core_reset_rise = $realtime;
    apb_reset_rise  = $realtime;
    wait_core_ready();
    check_reg(CTRL, 32'h0, "CTRL after reset");
    check_reg(STATUS, 32'h0, "STATUS after reset");
    irq_enabled  = 0;
    irq_expected = 0;
    irq_known    = 1;
  endtask

  function automatic void print_figures();
    if (pages_seen > 0) $display("FIGURE page_cycles %0d", page_cycles_max);
    if (probes > 0) $display("FIGURE map_latency %0d", latency_max);
  endfunction

  task automatic finish_test();
    int errors;
    print_figures();
    errors = failures + u_pb0.errors + u_pb1.errors + u_pb2.errors + u_pb3.errors +
             u_ctrl.errors + u_apb.timeouts;
    $display("test %s: %0d pages, %0d cut, %0d commands, %0d withdrawn, %0d APB transfers",
             test_name, pages_seen, pages_cut, u_ctrl.acknowledged, u_ctrl.withdrawn, u_apb.transfers);
    $display("reads during tests: %0d checked against the model (%0d over a map write, clear or change), %0d not judged",
             reads_checked, reads_changing, reads_unknown);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  `include "scarban_bist_tests.svh"

  initial begin
    real watchdog_us;
    core_clk    = 0;
    apb_clk     = 0;
    core_rst_n  = 0;
    apb_presetn = 0;
    models_on   = 0;
    failures    = 0;
    core_edge   = 0;
    core_edge_time = 0;
    core_sync1  = 1;
    core_sync2  = 1;
    core_reset_now = 0;
    armed       = 0;
    apb_sync1   = 1;
    apb_sync2   = 1;
    apb_reset_now = 0;
    apb_check   = 0;
    apb_armed   = 0;
    last_done_low = 0;
    synced      = 1;
    offset      = 0;
    program_visible = 0;
    start_written = 0;
    start_checked = 0;
    page_open   = 0;
    read_seen   = 0;
    pages_seen  = 0;
    pages_cut   = 0;
    page_cycles_max = 0;
    latency_max = 0;
    probes      = 0;
    mismatches  = 0;
    req_prev    = 0;
    foreach (state_edges[i]) state_edges[i] = 0;
    last_read_sample = 0;
    page_planes = 0;
    page_read   = 0;
    page_first  = 0;
    page_last   = 0;
    page_strobes = 0;
    start_setup_time = 0;
    start_done_time  = 0;
    start_edge_time  = 0;
    core_reset_rise  = 0;
    apb_reset_rise   = 0;
    irq_enabled = 0;
    irq_expected = 0;
    irq_known   = 1;
    history_offset  = 0;
    history_aligned = 1;
    reads_checked   = 0;
    reads_changing  = 0;
    reads_unknown   = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    u_pb0.seed_noise(seed);
    u_pb1.seed_noise(seed + 11);
    u_pb2.seed_noise(seed + 23);
    u_pb3.seed_noise(seed + 37);
    u_ctrl.seed_random(seed);

    // apb_clk edges fall 0.31 to 0.51 ns after a core_clk edge, so neither they nor the
    // reset edges placed 0.2 ns after a core_clk edge ever coincide with one
    apb_period = 10.0;
    apb_phase  = 0.625 * real'(seed % 7) + 0.31 + 0.05 * real'(seed % 5);
    model = new(REPAIR_DOMAINS);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_clk = ~apb_clk;
      end
    join_none

    watchdog_us = 400.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        print_figures();
        $finish;
      end
    join_none

    $display("test %s, seed %0d, core_clk %0.3f ns, apb_clk %0.1f ns from %0.3f ns",
             test_name, seed, core_period, apb_period, apb_phase);
    run_test();
    finish_test();
  end

endmodule
