// Transaction-level reference model of the Scarban-BIST engine
package scarban_model_pkg;

  localparam int BEATS   = 1024;
  localparam int COLUMNS = 4096;
  localparam int ENTRIES = 64;

  typedef enum int {SEQ_IDLE, SEQ_EXEC, SEQ_REQUEST, SEQ_HOLD, SEQ_WAIT} seq_state_t;

  // Cycles of result history kept for reads that overlap a page
  localparam longint HISTORY = 20000;

  typedef struct packed {
    bit [17:0] failbits;
    bit [2:0]  flags;
    bit [6:0]  used;
    bit [63:0] pools;
  } results_t;

  // A write into the map SRAM at an edge: one entry, or every entry (address -1) for a clear or
  // for contents lost in a core reset (known = 0)
  typedef struct {
    longint    at_edge;
    int        address;
    bit [27:0] value;
    bit        known;
  } map_write_t;

  typedef struct packed {
    logic        req;
    logic [1:0]  op;
    logic [3:0]  plane;
    logic [11:0] block;
    logic [9:0]  wl;
  } command_t;

  // Page data generator, one beat per call
  class pattern_gen;
    bit [3:0]  code;
    bit [11:0] block;
    bit [9:0]  wl;
    bit [31:0] s0, s1, s2, s3;
    int        beat;

    function new(bit [3:0] code, bit [15:0] seed, bit [11:0] block, bit [9:0] wl, bit [1:0] plane);
      this.code  = code;
      this.block = block;
      this.wl    = wl;
      s0 = {seed, 4'b0, block};
      s1 = {wl, 20'b0, plane};
      s2 = 32'h6A09E667;
      s3 = 32'hBB67AE85;
      beat = 0;
    endfunction

    function bit [127:0] next();
      bit [127:0] data;
      bit [31:0]  t;
      bit [11:0]  column;
      bit         even;
      data = '0;
      even = (beat[0] == wl[0]);
      case (code)
        4'd1: data = '1;
        4'd2: data = even ? {32{4'h5}} : {32{4'hA}};
        4'd3: data = even ? {32{4'hA}} : {32{4'h5}};
        4'd4: data = {32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'h0};
        4'd5:
          for (int i = 0; i < 4; i++) begin
            column = 12'(4 * beat + i);
            data[32*i +: 32] = {column, column ^ block, wl[7:0]};
          end
        4'd6: begin
          data = {s3, s2, s1, s0};
          t  = s0 ^ (s0 << 11);
          s0 = s1;
          s1 = s2;
          s2 = s3;
          s3 = s3 ^ (s3 >> 19) ^ t ^ (t >> 8);
        end
        default: data = '0;
      endcase
      beat++;
      return data;
    endfunction
  endclass

  // Counting, repair and results of one plane
  class lane_model;
    int plane;
    int domains;
    int spares;

    bit [2:0]  count    [COLUMNS];
    bit        repaired [COLUMNS];
    bit        counts_known;
    bit [27:0] map       [ENTRIES];
    bit        map_known [ENTRIES];

    int failbits;
    bit unrep_page, newrep_page, unrep_test;
    int used;
    int pool [16];

    bit         launching;
    bit         launch_read;
    longint     launch_first;
    pattern_gen launch_gen;

    bit         checking;
    longint     check_first;
    pattern_gen check_gen;
    bit [2:0]   threshold;
    bit [11:0]  page_block;

    bit     pending;
    longint final_edge;
    longint write_free;
    longint last_write;
    bit     granted;
    string  error;

    // Result values after each cycle, map SRAM writes, and the cycles in which a map read must
    // wait (a queued entry not yet written, or a clear)
    longint     results_cycle [$];
    results_t   results_value [$];
    map_write_t map_writes [$];
    longint     busy_first [$];
    longint     busy_last [$];

    function new(int plane, int domains);
      this.plane   = plane;
      this.domains = domains;
      spares       = ENTRIES / domains;
      counts_known = 0;
      foreach (map_known[k]) map_known[k] = 0;
      foreach (map[k]) map[k] = '0;
      foreach (count[c]) begin
        count[c]    = '0;
        repaired[c] = 0;
      end
      error = "";
      reset_results();
    endfunction

    function void reset_results();
      failbits    = 0;
      unrep_page  = 0;
      newrep_page = 0;
      unrep_test  = 0;
      used        = 0;
      foreach (pool[d]) pool[d] = 0;
      launching   = 0;
      checking    = 0;
      pending     = 0;
      final_edge  = 0;
      write_free  = 0;
      last_write  = 0;
      granted     = 0;
    endfunction

    function bit is_final(longint cycle);
      return !pending && final_edge <= cycle;
    endfunction

    function bit is_idle(longint cycle);
      return !launching && !checking && is_final(cycle);
    endfunction

    function void begin_page(longint cycle, bit read, bit [2:0] thr, bit [3:0] code,
                             bit [15:0] seed, bit [11:0] block, bit [9:0] wl);
      launching    = 1;
      launch_read  = read;
      launch_first = cycle + 2;
      if (!read) begin
        launch_gen = new(code, seed, block, wl, 2'(plane));
        return;
      end
      if (!counts_known) error = $sformatf("plane %0d read page with uncleared count SRAM", plane);
      if (!is_final(cycle) || checking)
        error = $sformatf("plane %0d read page starts before the last page's results are final", plane);
      checking    = 1;
      check_first = cycle + 2;
      check_gen   = new(code, seed, block, wl, 2'(plane));
      threshold   = thr;
      page_block  = block;
      failbits    = 0;
      unrep_page  = 0;
      newrep_page = 0;
      granted     = 0;
      pending     = 1;
    endfunction

    // Strobe and program data launched at edge e
    function void strobe(longint e, output bit ren, output bit wen, output bit [127:0] wdata);
      ren   = 0;
      wen   = 0;
      wdata = '0;
      if (!launching || e < launch_first) return;
      if (launch_read) ren = 1;
      else begin
        wen   = 1;
        wdata = launch_gen.next();
      end
      if (e == launch_first + BEATS - 1) launching = 0;
    endfunction

    // Read beat sampled at edge e
    function void sample(longint e, bit [127:0] rdata);
      longint   beat;
      bit [127:0] expected;
      bit [31:0]  diff;
      int         column, domain, due_level, address;
      if (!checking) return;
      beat = e - check_first - 2;
      if (beat < 0 || beat >= BEATS) return;
      expected  = check_gen.next();
      due_level = (threshold == 0) ? 1 : int'(threshold);
      for (int i = 0; i < 4; i++) begin
        column = 4 * int'(beat) + i;
        diff   = expected[32*i +: 32] ^ rdata[32*i +: 32];
        if (diff == 0) continue;
        failbits += $countones(diff);
        if (count[column] != 3'd7) count[column] = count[column] + 3'd1;
        if (repaired[column] || int'(count[column]) < due_level) continue;
        domain = column * domains / COLUMNS;
        if (pool[domain] < spares) begin
          address = domain * spares + pool[domain];
          pool[domain]++;
          used++;
          repaired[column]  = 1;
          map[address]      = {1'b1, count[column], page_block, 12'(column)};
          map_known[address] = 1;
          newrep_page = 1;
          // Queued at e+2, written one entry per edge from e+3
          last_write = (write_free > e + 3) ? write_free : e + 3;
          write_free = last_write + 1;
          granted    = 1;
          map_writes.push_back('{at_edge: last_write, address: address, value: map[address], known: 1'b1});
          mark_busy(e + 2, last_write - 1);
        end else begin
          unrep_page = 1;
          unrep_test = 1;
        end
      end
      if (beat == BEATS - 1) begin
        checking    = 0;
        pending     = 0;
        final_edge  = e + 5;
        if (granted && last_write + 1 > final_edge) final_edge = last_write + 1;
      end
    endfunction

    function void clear_counts();
      foreach (count[c]) begin
        count[c]    = '0;
        repaired[c] = 0;
      end
      counts_known = 1;
    endfunction

    function void clear_maps();
      foreach (map[k]) begin
        map[k]       = '0;
        map_known[k] = 1;
      end
      used       = 0;
      unrep_test = 0;
      foreach (pool[d]) pool[d] = 0;
    endfunction

    // Contents survive a core reset only when the lane was idle
    function void core_reset(longint cycle, bit sequencer_active);
      if (sequencer_active || !is_idle(cycle)) begin
        counts_known = 0;
        foreach (map_known[k]) map_known[k] = 0;
        // Queued entries and the rest of a clear are lost
        while (map_writes.size() > 0 && map_writes[$].at_edge > cycle) void'(map_writes.pop_back());
        map_writes.push_back('{at_edge: cycle, address: -1, value: 28'h0, known: 1'b0});
        while (busy_first.size() > 0 && busy_first[$] > cycle) begin
          void'(busy_first.pop_back());
          void'(busy_last.pop_back());
        end
        if (busy_last.size() > 0 && busy_last[$] > cycle) busy_last[$] = cycle;
      end
      reset_results();
    endfunction

    // Map clear with writes at edges first to last; a map read waits from the cycle before
    // the first write to the cycle before the last
    function void note_clear(longint first, longint last, bit maps);
      if (maps) map_writes.push_back('{at_edge: first, address: -1, value: 28'h0, known: 1'b1});
      mark_busy(first - 1, last - 1);
    endfunction

    function void mark_busy(longint first, longint last);
      if (last < first) return;
      if (busy_last.size() > 0 && first <= busy_last[$] + 1) begin
        if (last > busy_last[$]) busy_last[$] = last;
        return;
      end
      busy_first.push_back(first);
      busy_last.push_back(last);
      while (busy_last.size() > 1 && busy_last[0] < last - HISTORY) begin
        void'(busy_first.pop_front());
        void'(busy_last.pop_front());
      end
    endfunction

    // A map read served in cycle c reads the SRAM at edge c+1 and sees every write up to edge c
    function bit map_busy(longint c);
      for (int i = busy_last.size() - 1; i >= 0; i--) begin
        if (busy_last[i] < c) return 0;
        if (busy_first[i] <= c) return 1;
      end
      return 0;
    endfunction

    function bit [27:0] map_at(int address, longint c, output bit known);
      for (int i = map_writes.size() - 1; i >= 0; i--) begin
        if (map_writes[i].at_edge > c) continue;
        if (map_writes[i].address != -1 && map_writes[i].address != address) continue;
        known = map_writes[i].known;
        return map_writes[i].value;
      end
      known = 0;
      return 28'h0;
    endfunction

    function results_t results_now();
      results_t value;
      value.failbits = 18'(failbits);
      value.flags    = {unrep_test, newrep_page, unrep_page};
      value.used     = 7'(used);
      for (int d = 0; d < 16; d++) value.pools[4*d +: 4] = 4'(pool_value(d));
      return value;
    endfunction

    function void record(longint cycle);
      results_t value;
      value = results_now();
      if (results_value.size() > 0 && results_value[$] == value) return;
      if (results_cycle.size() > 0 && results_cycle[$] == cycle) begin
        results_value[$] = value;
        return;
      end
      results_cycle.push_back(cycle);
      results_value.push_back(value);
      while (results_cycle.size() > 1 && results_cycle[1] <= cycle - HISTORY) begin
        void'(results_cycle.pop_front());
        void'(results_value.pop_front());
      end
    endfunction

    // Result values held in some cycle from first to last
    function void results_between(longint first, longint last, ref results_t values [$]);
      values.delete();
      for (int i = 0; i < results_cycle.size(); i++) begin
        if (results_cycle[i] > last) break;
        if (i + 1 < results_cycle.size() && results_cycle[i + 1] <= first) continue;
        values.push_back(results_value[i]);
      end
    endfunction

    function bit [31:0] flags_value();
      return {29'b0, unrep_test, newrep_page, unrep_page};
    endfunction

    function bit [31:0] pool_value(int d);
      return (d < domains) ? 32'(pool[d]) : 32'h0;
    endfunction
  endclass

  // Sequencer, command port and the four lanes
  class scarban_model;
    int domains;

    bit [31:0] ucode       [256];
    bit        ucode_known [256];
    lane_model lane [4];

    seq_state_t state;
    bit [7:0]   pc;
    bit [11:0]  block;
    bit [9:0]   wl;
    bit [3:0]   pmask;
    bit [17:0]  limit;
    bit [15:0]  loop_count [2];
    bit         running;
    bit         stop_fail;
    bit [3:0]   arrfail;
    bit         arrfail_sticky;
    bit         arrfail_known;

    bit [1:0]   clear_bits;
    bit         clearing;
    longint     resume;
    bit         after_wait;

    // Outputs launched at edge now+1
    command_t   command;
    bit         probe;
    bit [3:0]   ren;
    bit [3:0]   wen;
    bit [127:0] wdata [4];

    longint now;
    longint start_cycle;
    longint page_cycle;
    longint clear_first;
    longint clear_last;
    longint stop_cycle;
    int     pages_started;
    string  error;

    function new(int domains);
      this.domains = domains;
      foreach (lane[n]) lane[n] = new(n, domains);
      foreach (ucode[i]) begin
        ucode[i]       = '0;
        ucode_known[i] = 0;
      end
      now           = 0;
      page_cycle    = 0;
      clear_first   = 0;
      clear_last    = 0;
      pages_started = 0;
      stop_cycle    = 0;
      start_cycle   = 0;
      error         = "";
      core_reset();
    endfunction

    function void write_ucode(int address, bit [31:0] word);
      ucode[address]       = word;
      ucode_known[address] = 1;
    endfunction

    function void clear_registers();
      block   = '0;
      wl      = '0;
      pmask   = '0;
      limit   = '0;
      loop_count[0] = '0;
      loop_count[1] = '0;
      after_wait = 0;
      clearing   = 0;
    endfunction

    function void core_reset();
      foreach (lane[n]) begin
        lane[n].core_reset(now, running);
        lane[n].record(now);
      end
      state          = SEQ_IDLE;
      pc             = '0;
      running        = 0;
      stop_fail      = 0;
      arrfail        = '0;
      arrfail_sticky = 0;
      arrfail_known  = 1;
      clear_registers();
      command = '0;
      probe   = 0;
      ren     = '0;
      wen     = '0;
      foreach (wdata[n]) wdata[n] = '0;
    endfunction

    function void start(bit [7:0] address);
      clear_registers();
      pc             = address;
      running        = 1;
      stop_fail      = 0;
      arrfail_sticky = 0;
      arrfail_known  = 0;
      state          = SEQ_EXEC;
      start_cycle    = now + 1;
    endfunction

    function bit lanes_idle();
      foreach (lane[n]) if (!lane[n].is_idle(now)) return 0;
      return 1;
    endfunction

    function bit active();
      return command.req || (ren != 0) || (wen != 0);
    endfunction

    function bit planes_final(bit [3:0] mask);
      foreach (lane[n]) if (mask[n] && !lane[n].is_final(now)) return 0;
      return 1;
    endfunction

    function bit condition(bit [2:0] code);
      bit holds;
      holds = 0;
      if (code >= 3'd1 && code <= 3'd3) begin
        foreach (lane[n])
          if (pmask[n] && (!lane[n].is_final(now) || !lane[n].counts_known))
            error = $sformatf("branch at %02h reads plane %0d results that are not final", pc, n);
      end
      if (code == 3'd4 && !arrfail_known)
        error = $sformatf("branch at %02h reads arr_fail before any acknowledge", pc);
      foreach (lane[n]) begin
        if (!pmask[n]) continue;
        case (code)
          3'd1: holds |= lane[n].unrep_page;
          3'd2: holds |= lane[n].newrep_page;
          3'd3: holds |= (lane[n].failbits > int'(limit));
          3'd4: holds |= arrfail[n];
          default: ;
        endcase
      end
      return (code == 3'd0) ? 1'b1 : holds;
    endfunction

    function void finish_wait();
      if (clearing) begin
        clear_first = now + 2;
        clear_last  = now + (clear_bits[0] ? 257 : clear_bits[1] ? 65 : 1);
        foreach (lane[n]) begin
          if (!pmask[n] || clear_bits == 0) continue;
          if (clear_bits[0]) lane[n].clear_counts();
          if (clear_bits[1]) lane[n].clear_maps();
          lane[n].note_clear(clear_first, clear_last, clear_bits[1]);
        end
        resume = now + (clear_bits[0] ? 258 : clear_bits[1] ? 66 : 1);
      end else begin
        resume = now + 1;
      end
      after_wait = !clearing;
      clearing   = 0;
      pc         = pc + 8'd1;
      state      = (resume == now + 1) ? SEQ_EXEC : SEQ_HOLD;
    endfunction

    function void execute(bit ack);
      bit [31:0] word;
      bit        was_wait;
      word     = ucode[pc];
      was_wait = after_wait;
      after_wait = 0;
      if (!ucode_known[pc]) error = $sformatf("sequencer reached unwritten microcode word %02h", pc);
      case (word[31:28])
        4'h1: begin
          case (word[27:26])
            2'd0: block = word[11:0];
            2'd1: wl    = word[9:0];
            2'd2: pmask = word[3:0];
            2'd3: limit = word[17:0];
          endcase
          pc = pc + 8'd1;
        end
        4'h2: begin
          case (word[27:26])
            2'd0: block = block + word[11:0];
            2'd1: wl    = wl + word[9:0];
            default: ;
          endcase
          pc = pc + 8'd1;
        end
        4'h3: begin
          loop_count[word[27]] = word[15:0];
          pc = pc + 8'd1;
        end
        4'h4: begin
          loop_count[word[27]] = loop_count[word[27]] - 16'd1;
          pc = (loop_count[word[27]] != 0) ? word[7:0] : pc + 8'd1;
        end
        4'h5: begin
          if (pmask != 0) begin
            foreach (lane[n])
              if (pmask[n]) lane[n].begin_page(now, word[27], word[26:24], word[23:20],
                                               word[15:0], block, wl);
            pages_started++;
            page_cycle = now;
            resume     = now + 1026;
            state  = SEQ_HOLD;
          end
          pc = pc + 8'd1;
        end
        4'h6: begin
          if (!ack) begin
            command = '{req: 1'b1, op: word[1:0], plane: pmask, block: block, wl: wl};
            probe   = was_wait;
            state   = SEQ_REQUEST;
          end
        end
        4'h7: begin
          clearing = 0;
          if (planes_final(pmask)) finish_wait();
          else state = SEQ_WAIT;
        end
        4'h8: pc = condition(word[26:24]) ^ word[27] ? word[7:0] : pc + 8'd1;
        4'h9: begin
          clearing   = 1;
          clear_bits = word[1:0];
          if (planes_final(pmask)) finish_wait();
          else state = SEQ_WAIT;
        end
        4'hF: begin
          running    = 0;
          stop_fail  = word[0];
          state      = SEQ_IDLE;
          stop_cycle = now;
        end
        default: pc = pc + 8'd1;
      endcase
    endfunction

    // One core cycle: inputs sampled at edge now, outputs for edge now+1
    function void advance(bit ack, bit [3:0] fail, bit [511:0] rdata);
      now++;
      foreach (lane[n]) lane[n].sample(now, rdata[128*n +: 128]);
      case (state)
        SEQ_EXEC: execute(ack);
        SEQ_REQUEST:
          if (ack) begin
            arrfail         = fail;
            arrfail_sticky |= (fail != 0);
            arrfail_known   = 1;
            command.req     = 0;
            probe           = 0;
            pc              = pc + 8'd1;
            state           = SEQ_EXEC;
          end
        SEQ_WAIT: if (planes_final(pmask)) finish_wait();
        default: ;
      endcase
      if (state == SEQ_HOLD && resume == now + 1) state = SEQ_EXEC;
      foreach (lane[n]) begin
        lane[n].strobe(now + 1, ren[n], wen[n], wdata[n]);
        lane[n].record(now);
        if (lane[n].error != "" && error == "") error = lane[n].error;
      end
    endfunction

    // Runs the invisible start of a program; returns 1 when an output event is due
    function bit run_to_event(int limit_cycles);
      for (int k = 0; k < limit_cycles; k++) begin
        if (!running || active()) return active();
        advance(1'b0, 4'b0, '0);
      end
      error = "program shows no output activity";
      return 0;
    endfunction

    function bit [31:0] seq_value();
      return {loop_count[0], 6'b0, stop_fail, running, pc};
    endfunction

    function bit [31:0] addr_value();
      return {6'b0, pmask, wl, block};
    endfunction

    function bit [31:0] arrfail_value();
      return {27'b0, arrfail_sticky, arrfail};
    endfunction
  endclass

endpackage
