// Array controller on the four-phase command port
module array_controller (
  input  logic        core_clk,
  input  logic        arr_req,
  input  logic [1:0]  arr_op,
  input  logic [3:0]  arr_plane,
  input  logic [11:0] arr_block,
  input  logic [9:0]  arr_wl,
  output logic        arr_ack,
  output logic [3:0]  arr_fail,
  output logic        command_done,
  output logic [1:0]  command_op,
  output logic [3:0]  command_plane,
  output logic [11:0] command_block,
  output logic [9:0]  command_wl
);

  typedef enum int {CTRL_IDLE, CTRL_BUSY, CTRL_ACKED} ctrl_state_t;

  ctrl_state_t state;
  int          latency [4];
  int          jitter;
  int          ack_hold;
  int          hold_left;
  bit [3:0]    fail_for [bit [13:0]];
  int          remaining;
  int          held;
  bit [1:0]    op;
  bit [3:0]    plane;
  bit [11:0]   block;
  bit [9:0]    wl;
  bit [31:0]   random_state;

  int acknowledged;
  int withdrawn;
  int errors;

  initial begin
    state         = CTRL_IDLE;
    latency       = '{20, 40, 400, 12};
    jitter        = 0;
    ack_hold      = 0;
    hold_left     = 0;
    remaining     = 0;
    held          = 0;
    acknowledged  = 0;
    withdrawn     = 0;
    errors        = 0;
    random_state  = 32'h1357_9BDF;
    arr_ack       = 0;
    arr_fail      = '0;
    command_done  = 0;
    command_op    = '0;
    command_plane = '0;
    command_block = '0;
    command_wl    = '0;
  end

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void seed_random(int seed);
    random_state = 32'h1357_9BDF ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic void report(string message);
    errors++;
    $display("BENCH FAIL array controller: %s", message);
  endfunction

  function automatic void set_fail(bit [1:0] command, bit [11:0] target, bit [3:0] planes);
    fail_for[{command, target}] = planes;
  endfunction

  function automatic void clear_fails();
    fail_for.delete();
  endfunction

  function automatic bit [3:0] fail_value();
    if (!fail_for.exists({op, block})) return '0;
    return fail_for[{op, block}] & plane;
  endfunction

  function automatic bit stable();
    return arr_op == op && arr_plane == plane && arr_block == block && arr_wl == wl;
  endfunction

  // The request launched at edge e is seen at the falling edge after it, and an
  // acknowledge driven here is sampled at edge e+1.
  always @(negedge core_clk) begin
    command_done <= 0;
    case (state)
      CTRL_IDLE: begin
        arr_fail <= 4'(random_word());
        if (arr_req) begin
          op        = arr_op;
          plane     = arr_plane;
          block     = arr_block;
          wl        = arr_wl;
          remaining = latency[op] + ((jitter > 0) ? int'(random_word() % 32'(jitter + 1)) : 0);
          state = CTRL_BUSY;
        end
      end
      CTRL_BUSY: begin
        arr_fail <= 4'(random_word());
        if (!arr_req) begin
          // Withdrawn: this operation is never acknowledged
          withdrawn++;
          state = CTRL_IDLE;
        end else begin
          if (!stable()) report("command changed while arr_req high");
          if (remaining > 0) remaining--;
        end
      end
      CTRL_ACKED: begin
        if (!arr_req && hold_left > 0) begin
          hold_left--;
        end else if (!arr_req) begin
          arr_ack  <= 0;
          arr_fail <= 4'(random_word());
          state = CTRL_IDLE;
        end else begin
          if (!stable()) report("command changed while arr_req high");
          held++;
          if (held == 8) report("arr_req not dropped after the acknowledge");
        end
      end
      default: ;
    endcase

    if (state == CTRL_BUSY && remaining == 0) begin
      arr_ack       <= 1;
      arr_fail      <= fail_value();
      command_done  <= 1;
      command_op    <= op;
      command_plane <= plane;
      command_block <= block;
      command_wl    <= wl;
      held      = 0;
      hold_left = ack_hold;
      acknowledged++;
      state = CTRL_ACKED;
    end
  end

endmodule
