// Core end of the APB handshake. A synchronized request is captured, decoded and performed
// against the sequencer, the microcode SRAM or the lanes, and the held response is then
// acknowledged. A map read that is still waiting when the request falls is cancelled, and
// no acknowledge is ever raised for a request that has already fallen.
module core_regs #(
    parameter REPAIR_DOMAINS = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         req,
    input  wire [11:2]  req_addr,
    input  wire [31:0]  req_wdata,
    input  wire         req_write,
    input  wire [3:0]   req_strb,
    output reg          ack,
    output reg  [31:0]  rdata,
    output reg          err,

    output reg          start,
    output reg  [7:0]   start_addr,
    input  wire         seq_busy,
    input  wire [7:0]   seq_pc,
    input  wire         seq_stop_fail,
    input  wire [15:0]  seq_loop0,
    input  wire [11:0]  seq_block,
    input  wire [9:0]   seq_wl,
    input  wire [3:0]   seq_pmask,
    input  wire [3:0]   seq_arrfail_last,
    input  wire         seq_arrfail_sticky,
    input  wire         seq_ucode_ce,
    input  wire [7:0]   seq_ucode_addr,

    output wire         ucode_ce,
    output wire         ucode_we,
    output wire [7:0]   ucode_addr,
    output wire [31:0]  ucode_wdata,
    input  wire [31:0]  ucode_rdata,

    input  wire [71:0]  failbits,
    input  wire [3:0]   unrep_page,
    input  wire [3:0]   newrep_page,
    input  wire [3:0]   unrep_test,
    input  wire [27:0]  used,
    input  wire [16*REPAIR_DOMAINS-1:0] pools,
    output reg  [3:0]   map_rd_req,
    output reg  [5:0]   map_rd_addr,
    input  wire [111:0] map_rd_data,
    input  wire [3:0]   map_rd_done
);

    localparam DOMAIN_BITS = (REPAIR_DOMAINS == 16) ? 4 : 3;

    localparam IDLE           = 3'd0;
    localparam DECODE         = 3'd1;
    localparam START_WAIT     = 3'd2;
    localparam UCODE_ACCESS   = 3'd3;
    localparam UCODE_CAPTURE  = 3'd4;
    localparam MAP_WAIT       = 3'd5;
    localparam RESPOND        = 3'd6;
    localparam ACKED          = 3'd7;

    reg  [2:0]  state;
    reg  [11:2] access_addr;
    reg  [31:0] access_wdata;
    reg         access_write;
    reg  [3:0]  access_strb;
    reg         ucode_access;
    reg         ucode_write;

    wire req_synced;

    synchronizer #(.WIDTH(1)) u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (req),
        .q   (req_synced)
    );

    // Request capture
    // The bridge holds these stable while req is high. We load them once after the
    // synchronizer so that the decode below starts from core-domain registers.
    wire capture = (state == IDLE) & req_synced;
    wire capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .reset       (rst),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        if (rst) begin
            access_addr <= 10'd0;
            access_wdata <= 32'd0;
            access_write <= 1'b0;
            access_strb <= 4'd0;
        end else begin
            access_addr <= req_addr;
            access_wdata <= req_wdata;
            access_write <= req_write;
            access_strb <= req_strb;
        end
    end

    // Address decode
    wire [7:0] low_word = access_addr[9:2];
    wire [1:0] lane = access_addr[8:7];
    wire [4:0] lane_word = access_addr[6:2];
    wire [3:0] domain = access_addr[5:2];
    wire [1:0] map_lane = access_addr[9:8];

    wire area_low = (access_addr[11:10] == 2'b00);
    wire hit_start = area_low & (low_word == 8'd2);
    wire hit_seq = area_low & (low_word == 8'd3);
    wire hit_addr = area_low & (low_word == 8'd4);
    wire hit_arrfail = area_low & (low_word == 8'd5);
    wire hit_ucode = (access_addr[11:10] == 2'b01);
    wire hit_map = (access_addr[11:10] == 2'b10);
    wire area_lane = (access_addr[11:9] == 3'b110);
    wire hit_failbits = area_lane & (lane_word == 5'd0);
    wire hit_flags = area_lane & (lane_word == 5'd1);
    wire hit_used = area_lane & (lane_word == 5'd2);
    wire hit_pool = area_lane & lane_word[4];

    wire hit_core = hit_start | hit_seq | hit_addr | hit_arrfail | hit_ucode | hit_map
                      | hit_failbits | hit_flags | hit_used | hit_pool;

    wire access_error = ~hit_core
                      | (access_write & ~hit_start & ~hit_ucode)
                      | (hit_start & access_write & seq_busy)
                      | (hit_ucode & seq_busy)
                      | (hit_ucode & access_write & (access_strb != 4'b1111));

    // Read values
    wire [17:0] lane_failbits = failbits[18*lane +: 18];
    wire [6:0] lane_used = used[7*lane +: 7];
    wire [DOMAIN_BITS-1:0] domain_index = domain[DOMAIN_BITS-1:0];
    wire [4*REPAIR_DOMAINS-1:0] lane_pools = pools[4*REPAIR_DOMAINS*lane +: 4*REPAIR_DOMAINS];
    wire [3:0] lane_pool = lane_pools[4*domain_index +: 4];
    wire pool_present = (REPAIR_DOMAINS == 16) | ~domain[3];

    reg [31:0] register_value;

    always @(*) begin
        register_value = 32'd0;
        if (hit_seq)
            register_value = {seq_loop0, 6'd0, seq_stop_fail, seq_busy, seq_pc};
        if (hit_addr)
            register_value = {6'd0, seq_pmask, seq_wl, seq_block};
        if (hit_arrfail)
            register_value = {27'd0, seq_arrfail_sticky, seq_arrfail_last};
        if (hit_failbits)
            register_value = {14'd0, lane_failbits};
        if (hit_flags)
            register_value = {29'd0, unrep_test[lane], newrep_page[lane], unrep_page[lane]};
        if (hit_used)
            register_value = {25'd0, lane_used};
        if (hit_pool & pool_present)
            register_value = {28'd0, lane_pool};
    end

    // Access sequence
    reg [2:0]  next_state;
    reg        load_response;
    reg [31:0] response_data;
    reg        response_error;

    always @(*) begin
        next_state = state;
        load_response = 1'b0;
        response_data = 32'd0;
        response_error = 1'b0;
        case (state)
            IDLE:
                if (req_synced)
                    next_state = DECODE;
            DECODE:
                if (access_error) begin
                    load_response = 1'b1;
                    response_error = 1'b1;
                    next_state = RESPOND;
                end else if (hit_start & access_write) begin
                    next_state = START_WAIT;
                end else if (hit_ucode) begin
                    next_state = UCODE_ACCESS;
                end else if (hit_map) begin
                    next_state = MAP_WAIT;
                end else begin
                    load_response = 1'b1;
                    response_data = register_value;
                    next_state = RESPOND;
                end
            START_WAIT:
                if (seq_busy) begin
                    load_response = 1'b1;
                    next_state = RESPOND;
                end
            UCODE_ACCESS:
                if (access_write) begin
                    load_response = 1'b1;
                    next_state = RESPOND;
                end else begin
                    next_state = UCODE_CAPTURE;
                end
            UCODE_CAPTURE: begin
                load_response = 1'b1;
                response_data = ucode_rdata;
                next_state = RESPOND;
            end
            MAP_WAIT:
                if (!req_synced) begin
                    next_state = IDLE;
                end else if (map_rd_done[map_lane]) begin
                    load_response = 1'b1;
                    response_data = {4'd0, map_rd_data[28*map_lane +: 28]};
                    next_state = RESPOND;
                end
            RESPOND:
                next_state = req_synced ? ACKED : IDLE;
            ACKED:
                if (!req_synced)
                    next_state = IDLE;
            default:
                next_state = IDLE;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            ack <= 1'b0;
            start <= 1'b0;
            start_addr <= 8'd0;
            ucode_access <= 1'b0;
            ucode_write <= 1'b0;
            map_rd_req <= 4'b0000;
            map_rd_addr <= 6'd0;
        end else begin
            state <= next_state;
            ack <= ((state == RESPOND) | (state == ACKED)) & req_synced;
            start <= (state == DECODE) & ~access_error & hit_start & access_write;
            if (state == DECODE)
                start_addr <= access_wdata[7:0];
            ucode_access <= (state == DECODE) & ~access_error & hit_ucode;
            ucode_write <= (state == DECODE) & ~access_error & hit_ucode & access_write;
            if ((state == DECODE) & ~access_error & hit_map) begin
                map_rd_req[map_lane] <= 1'b1;
                map_rd_addr <= access_addr[7:2];
            end else if ((state == MAP_WAIT) & (next_state != MAP_WAIT)) begin
                map_rd_req <= 4'b0000;
            end
        end
    end

    // Held response
    // No reset here, and none on the gate. The bridge can still sample these in the cycles
    // after a core reset has dropped ack, so we keep them unchanged through the reset.
    wire response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (load_response),
        .test_enable (scan_en),
        .reset       (1'b0),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        rdata <= response_data;
        err <= response_error;
    end

    // Microcode SRAM port
    // The sequencer owns the port whenever it runs, and APB accesses are refused then.
    assign ucode_ce = seq_busy ? seq_ucode_ce : ucode_access;
    assign ucode_we = ~seq_busy & ucode_write;
    assign ucode_addr = seq_busy ? seq_ucode_addr : access_addr[9:2];
    assign ucode_wdata = access_wdata;

endmodule
