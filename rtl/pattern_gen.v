// Page data of one plane, as program beats on the page-buffer port and as the
// expected data of a read page. A program page starts from the PAGE settings in
// the cycle of page_start, so its first beat leaves with the first strobe. A
// read page starts two cycles later from the registered settings, so that each
// expected beat is registered on the edge that captures the read beat.
module pattern_gen #(
    parameter PLANE = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         page_start,
    input  wire         page_read,
    input  wire [3:0]   page_pattern,
    input  wire [15:0]  page_seed,
    input  wire [11:0]  page_block,
    input  wire [9:0]   page_wl,
    output reg  [127:0] pb_wdata,
    output reg  [127:0] expected
);

    localparam [1:0] PLANE_ID = PLANE;

    // Page settings
    reg [3:0]  pattern_q;
    reg [15:0] seed_q;
    reg [11:0] block_q;
    reg [9:0]  wl_q;

    always @(posedge clk) begin
        if (page_start) begin
            pattern_q <= page_pattern;
            seed_q <= page_seed;
            block_q <= page_block;
            wl_q <= page_wl;
        end
    end

    // Run control
    reg [1:0]   read_delay;
    reg         running;
    reg         running_read;
    reg [9:0]   beat_q;
    reg [127:0] state_q;

    wire read_first = read_delay[1];
    wire first = (page_start & ~page_read) | read_first;
    wire active = first | running;
    wire reading = first ? read_first : running_read;

    wire [3:0]  pattern = page_start ? page_pattern : pattern_q;
    wire [15:0] seed = page_start ? page_seed : seed_q;
    wire [11:0] block = page_start ? page_block : block_q;
    wire [9:0]  wl = page_start ? page_wl : wl_q;
    wire [9:0]  beat = first ? 10'd0 : beat_q;

    always @(posedge clk) begin
        if (rst) begin
            read_delay <= 2'd0;
            running <= 1'b0;
            running_read <= 1'b0;
            beat_q <= 10'd0;
        end else begin
            read_delay <= {read_delay[0], page_start & page_read};
            if (active) begin
                running <= (beat != 10'd1023);
                running_read <= reading;
                beat_q <= beat + 10'd1;
            end
        end
    end

    // Random generator
    wire [127:0] state_start = {32'hBB67AE85, 32'h6A09E667, wl, 20'd0, PLANE_ID, seed, 4'd0, block};
    wire [127:0] state = first ? state_start : state_q;
    wire [31:0]  s0 = state[31:0];
    wire [31:0]  s3 = state[127:96];
    wire [31:0]  t = s0 ^ (s0 << 11);
    wire [31:0]  s3_next = s3 ^ (s3 >> 19) ^ t ^ (t >> 8);

    always @(posedge clk) begin
        if (active & (pattern == 4'd6))
            state_q <= {s3_next, state[127:32]};
    end

    // Beat data
    wire [127:0] checkerboard = (beat[0] == wl[0]) ? {32{4'h5}} : {32{4'hA}};
    wire [127:0] address_words;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_address
            wire [1:0]  word = i;
            wire [11:0] column = {beat, word};

            assign address_words[32*i+31:32*i] = {column, column ^ block, wl[7:0]};
        end
    endgenerate

    reg [127:0] data;

    always @(*) begin
        case (pattern)
            4'd1: data = {128{1'b1}};
            4'd2: data = checkerboard;
            4'd3: data = ~checkerboard;
            4'd4: data = {{32{1'b1}}, 32'd0, {32{1'b1}}, 32'd0};
            4'd5: data = address_words;
            4'd6: data = state;
            default: data = 128'd0;
        endcase
    end

    // Output registers
    always @(posedge clk) begin
        if (rst)
            pb_wdata <= 128'd0;
        else if (active & ~reading)
            pb_wdata <= data;
        else
            pb_wdata <= 128'd0;
    end

    always @(posedge clk) begin
        if (active & reading)
            expected <= data;
    end

endmodule
