// The sequencer executes microcode straight from the SRAM output, one instruction a cycle.
// The SRAM address is the next PC, driven combinationally, so a stalled instruction simply
// re-reads its own word. PAGE and CLR stall on a down counter, WAIT and CLR on the lanes'
// results_final, and CMD on the four-phase handshake with the array controller.
module bist_sequencer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         start,
    input  wire [7:0]   start_addr,

    output wire         ucode_ce,
    output wire [7:0]   ucode_addr,
    input  wire [31:0]  ucode_rdata,

    output reg          busy,
    output reg          done,
    output reg          stop_fail,
    output reg          stop_toggle,
    output reg  [7:0]   pc,
    output reg  [15:0]  loop0,
    output reg  [11:0]  block,
    output reg  [9:0]   wl,
    output reg  [3:0]   pmask,
    output reg  [3:0]   arrfail_last,
    output reg          arrfail_sticky,

    output reg  [3:0]   page_start,
    output reg          page_read,
    output reg  [2:0]   page_threshold,
    output reg  [3:0]   page_pattern,
    output reg  [15:0]  page_seed,
    output reg  [11:0]  page_block,
    output reg  [9:0]   page_wl,
    output reg  [3:0]   clear_start,
    output reg          clear_counts,
    output reg          clear_maps,
    input  wire [3:0]   results_final,
    input  wire [3:0]   unrep_page,
    input  wire [3:0]   newrep_page,
    input  wire [71:0]  failbits,

    output reg          arr_req,
    output reg  [1:0]   arr_op,
    output reg  [3:0]   arr_plane,
    output reg  [11:0]  arr_block,
    output reg  [9:0]   arr_wl,
    input  wire         arr_ack,
    input  wire [3:0]   arr_fail
);

    localparam OP_SET   = 4'h1;
    localparam OP_STEP  = 4'h2;
    localparam OP_LOOP  = 4'h3;
    localparam OP_DJNZ  = 4'h4;
    localparam OP_PAGE  = 4'h5;
    localparam OP_CMD   = 4'h6;
    localparam OP_WAIT  = 4'h7;
    localparam OP_BR    = 4'h8;
    localparam OP_CLR   = 4'h9;
    localparam OP_STOP  = 4'hF;

    reg  [15:0] loop1;
    reg  [17:0] limit;
    reg         fetch;
    reg         holding;
    reg  [10:0] hold_count;
    reg         hold_last;
    reg         ack_sampled;
    reg  [3:0]  fail_sampled;

    // Instruction fields
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] instruction = ucode_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  opcode = instruction[31:28];
    wire [1:0]  target = instruction[27:26];
    wire        counter_select = instruction[27];
    wire [7:0]  jump_target = instruction[7:0];

    wire begin_run = start & ~busy;
    wire execute = busy & ~fetch;

    wire op_set  = execute & (opcode == OP_SET);
    wire op_step = execute & (opcode == OP_STEP);
    wire op_loop = execute & (opcode == OP_LOOP);
    wire op_djnz = execute & (opcode == OP_DJNZ);
    wire op_page = execute & (opcode == OP_PAGE);
    wire op_cmd  = execute & (opcode == OP_CMD);
    wire op_br   = execute & (opcode == OP_BR);
    wire op_clr  = execute & (opcode == OP_CLR);
    wire op_stop = execute & (opcode == OP_STOP);

    // Lane state over the plane mask
    wire all_final = &(results_final | ~pmask);
    wire mask_empty = (pmask == 4'b0000);

    wire [3:0] over_limit;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_over_limit
            assign over_limit[lane] = failbits[18*lane +: 18] > limit;
        end
    endgenerate

    wire [7:0] condition;

    assign condition[0] = 1'b1;
    assign condition[1] = |(unrep_page & pmask);
    assign condition[2] = |(newrep_page & pmask);
    assign condition[3] = |(over_limit & pmask);
    assign condition[4] = |(arrfail_last & pmask);
    assign condition[7:5] = 3'b000;

    // Multi-cycle instructions
    wire clear_any = instruction[0] | instruction[1];
    wire page_launch = op_page & ~holding & ~mask_empty;
    wire clear_launch = op_clr & ~holding & all_final & clear_any;
    wire cmd_issue = op_cmd & ~arr_req & ~ack_sampled;
    wire cmd_complete = op_cmd & arr_req & ack_sampled;

    reg advance;

    always @(*) begin
        case (opcode)
            OP_PAGE:
                advance = mask_empty | (holding & hold_last);
            OP_CMD:
                advance = cmd_complete;
            OP_WAIT:
                advance = all_final;
            OP_CLR:
                advance = holding ? hold_last : (all_final & ~clear_any);
            OP_STOP:
                advance = 1'b0;
            default:
                advance = 1'b1;
        endcase
    end

    // Next PC, also the SRAM address
    wire [15:0] loop_selected = counter_select ? loop1 : loop0;
    wire branch_taken = op_br & (condition[instruction[26:24]] ^ instruction[27]);
    wire loop_taken = op_djnz & (loop_selected != 16'd1);
    wire [7:0] pc_increment = pc + 8'd1;
    wire [7:0] next_pc = (execute & advance) ? ((branch_taken | loop_taken) ? jump_target : pc_increment) : pc;

    assign ucode_ce = busy;
    assign ucode_addr = next_pc;

    // Run state
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            fetch <= 1'b0;
            done <= 1'b0;
            stop_fail <= 1'b0;
            stop_toggle <= 1'b0;
            pc <= 8'd0;
        end else if (begin_run) begin
            busy <= 1'b1;
            fetch <= 1'b1;
            done <= 1'b0;
            stop_fail <= 1'b0;
            pc <= start_addr;
        end else begin
            fetch <= 1'b0;
            pc <= next_pc;
            // PC stays on the STOP, so SEQ shows which STOP ended the test
            if (op_stop) begin
                busy <= 1'b0;
                done <= 1'b1;
                stop_fail <= instruction[0];
                stop_toggle <= ~stop_toggle;
            end
        end
    end

    // PAGE and CLR hold counter
    // A PAGE in cycle n loads 1024 at edge n+1, and the count reaches 0 in cycle n+1025, its
    // last cycle. The clears load 256 and 64 in the same way for m+258 and m+66.
    always @(posedge clk) begin
        if (rst) begin
            holding <= 1'b0;
            hold_count <= 11'd0;
            hold_last <= 1'b0;
        end else if (page_launch) begin
            holding <= 1'b1;
            hold_count <= 11'd1024;
            hold_last <= 1'b0;
        end else if (clear_launch) begin
            holding <= 1'b1;
            hold_count <= instruction[0] ? 11'd256 : 11'd64;
            hold_last <= 1'b0;
        end else if (holding) begin
            hold_count <= hold_count - 11'd1;
            hold_last <= (hold_count == 11'd1);
            if (hold_last)
                holding <= 1'b0;
        end
    end

    // Lane launch pulses
    always @(posedge clk) begin
        if (rst) begin
            page_start <= 4'b0000;
            clear_start <= 4'b0000;
            clear_counts <= 1'b0;
            clear_maps <= 1'b0;
        end else begin
            page_start <= page_launch ? pmask : 4'b0000;
            clear_start <= clear_launch ? pmask : 4'b0000;
            if (clear_launch) begin
                clear_counts <= instruction[0];
                clear_maps <= instruction[1];
            end
        end
    end

    // Array command port
    always @(posedge clk) begin
        if (rst) begin
            ack_sampled <= 1'b0;
            fail_sampled <= 4'b0000;
        end else begin
            ack_sampled <= arr_ack;
            fail_sampled <= arr_fail;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            arr_req <= 1'b0;
            arr_op <= 2'd0;
            arr_plane <= 4'd0;
            arr_block <= 12'd0;
            arr_wl <= 10'd0;
        end else if (cmd_issue) begin
            arr_req <= 1'b1;
            arr_op <= instruction[1:0];
            arr_plane <= pmask;
            arr_block <= block;
            arr_wl <= wl;
        end else if (cmd_complete) begin
            arr_req <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst | begin_run) begin
            arrfail_last <= 4'b0000;
            arrfail_sticky <= 1'b0;
        end else if (cmd_complete) begin
            arrfail_last <= fail_sampled;
            arrfail_sticky <= arrfail_sticky | (|fail_sampled);
        end
    end

    // Gated state registers
    // Each register is clocked only when an instruction writes it or a run begins, so the
    // data path below has no hold term.
    wire clear_state = rst | begin_run;

    wire block_clk;
    wire wl_clk;
    wire pmask_clk;
    wire limit_clk;
    wire loop0_clk;
    wire loop1_clk;
    wire page_clk;

    clock_gate u_block_gate (
        .clk         (clk),
        .enable      (begin_run | ((op_set | op_step) & (target == 2'd0))),
        .test_enable (scan_en),
        .reset       (rst),
        .gated_clk   (block_clk)
    );

    clock_gate u_wl_gate (
        .clk         (clk),
        .enable      (begin_run | ((op_set | op_step) & (target == 2'd1))),
        .test_enable (scan_en),
        .reset       (rst),
        .gated_clk   (wl_clk)
    );

    clock_gate u_pmask_gate (
        .clk         (clk),
        .enable      (begin_run | (op_set & (target == 2'd2))),
        .test_enable (scan_en),
        .reset       (rst),
        .gated_clk   (pmask_clk)
    );

    clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (begin_run | (op_set & (target == 2'd3))),
        .test_enable (scan_en),
        .reset       (rst),
        .gated_clk   (limit_clk)
    );

    clock_gate u_loop0_gate (
        .clk         (clk),
        .enable      (begin_run | ((op_loop | op_djnz) & ~counter_select)),
        .test_enable (scan_en),
        .reset       (rst),
        .gated_clk   (loop0_clk)
    );

    clock_gate u_loop1_gate (
        .clk         (clk),
        .enable      (begin_run | ((op_loop | op_djnz) & counter_select)),
        .test_enable (scan_en),
        .reset       (rst),
        .gated_clk   (loop1_clk)
    );

    clock_gate u_page_gate (
        .clk         (clk),
        .enable      (begin_run | page_launch),
        .test_enable (scan_en),
        .reset       (rst),
        .gated_clk   (page_clk)
    );

    always @(posedge block_clk) begin
        if (clear_state)
            block <= 12'd0;
        else if (opcode == OP_SET)
            block <= instruction[11:0];
        else
            block <= block + instruction[11:0];
    end

    always @(posedge wl_clk) begin
        if (clear_state)
            wl <= 10'd0;
        else if (opcode == OP_SET)
            wl <= instruction[9:0];
        else
            wl <= wl + instruction[9:0];
    end

    always @(posedge pmask_clk) begin
        if (clear_state)
            pmask <= 4'd0;
        else
            pmask <= instruction[3:0];
    end

    always @(posedge limit_clk) begin
        if (clear_state)
            limit <= 18'd0;
        else
            limit <= instruction[17:0];
    end

    always @(posedge loop0_clk) begin
        if (clear_state)
            loop0 <= 16'd0;
        else if (opcode == OP_LOOP)
            loop0 <= instruction[15:0];
        else
            loop0 <= loop0 - 16'd1;
    end

    always @(posedge loop1_clk) begin
        if (clear_state)
            loop1 <= 16'd0;
        else if (opcode == OP_LOOP)
            loop1 <= instruction[15:0];
        else
            loop1 <= loop1 - 16'd1;
    end

    always @(posedge page_clk) begin
        if (clear_state) begin
            page_read <= 1'b0;
            page_threshold <= 3'd0;
            page_pattern <= 4'd0;
            page_seed <= 16'd0;
            page_block <= 12'd0;
            page_wl <= 10'd0;
        end else begin
            page_read <= instruction[27];
            page_threshold <= instruction[26:24];
            page_pattern <= instruction[23:20];
            page_seed <= instruction[15:0];
            page_block <= block;
            page_wl <= wl;
        end
    end

endmodule
