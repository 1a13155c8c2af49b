// Capture and compare of the read beats. The input register sits next to the
// page-buffer pins, the next stage holds the 128-bit fail vector and the four
// column flags, and the failing bits are counted on their own pipeline (word
// counts, beat sum, page total). Beats still in flight when the next read page
// starts belong to the old page, so they no longer count towards the results.
module compare (
    input  wire         clk,
    input  wire         rst,

    // capture
    input  wire         sample,
    input  wire         sample_last,
    input  wire [127:0] pb_rdata,
    input  wire [127:0] expected,

    // results
    input  wire         clear_results,
    output reg  [3:0]   column_fail,
    output reg          beat_valid,
    output reg          beat_keep,
    output reg  [17:0]  failbits,
    output reg          count_done
);

    reg [127:0] read_data;
    reg         read_valid;
    reg         read_last;
    reg [127:0] fail_vector;
    reg         fail_last;
    reg [23:0]  word_fails;
    reg         word_valid;
    reg         word_last;
    reg [7:0]   beat_fails;
    reg         beat_fails_valid;
    reg         beat_fails_last;

    // Capture
    always @(posedge clk) begin
        if (sample)
            read_data <= pb_rdata;
    end

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            read_last <= 1'b0;
        end else begin
            read_valid <= sample;
            read_last <= sample_last;
        end
    end

    // Compare
    wire [127:0] difference = read_data ^ expected;

    always @(posedge clk) begin
        if (read_valid)
            fail_vector <= difference;
    end

    always @(posedge clk) begin
        if (rst) begin
            column_fail <= 4'd0;
            beat_valid <= 1'b0;
            beat_keep <= 1'b0;
            fail_last <= 1'b0;
        end else begin
            column_fail[0] <= read_valid & (|difference[31:0]);
            column_fail[1] <= read_valid & (|difference[63:32]);
            column_fail[2] <= read_valid & (|difference[95:64]);
            column_fail[3] <= read_valid & (|difference[127:96]);
            beat_valid <= read_valid;
            beat_keep <= read_valid & ~clear_results;
            fail_last <= read_valid & read_last & ~clear_results;
        end
    end

    // Word counts
    genvar w;
    genvar b;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_word
            wire [31:0] bits = fail_vector[32*w+31:32*w];
            wire [31:0] sum2;
            wire [23:0] sum4;
            wire [15:0] sum8;
            wire [9:0]  sum16;

            for (b = 0; b < 16; b = b + 1) begin : g_sum2
                assign sum2[2*b+1:2*b] = bits[2*b] + bits[2*b+1];
            end

            for (b = 0; b < 8; b = b + 1) begin : g_sum4
                assign sum4[3*b+2:3*b] = sum2[4*b+1:4*b] + sum2[4*b+3:4*b+2];
            end

            for (b = 0; b < 4; b = b + 1) begin : g_sum8
                assign sum8[4*b+3:4*b] = sum4[6*b+2:6*b] + sum4[6*b+5:6*b+3];
            end

            for (b = 0; b < 2; b = b + 1) begin : g_sum16
                assign sum16[5*b+4:5*b] = sum8[8*b+3:8*b] + sum8[8*b+7:8*b+4];
            end

            always @(posedge clk) begin
                if (beat_keep)
                    word_fails[6*w+5:6*w] <= sum16[4:0] + sum16[9:5];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
            word_last <= 1'b0;
        end else begin
            word_valid <= beat_keep & ~clear_results;
            word_last <= fail_last & ~clear_results;
        end
    end

    // Beat sum
    always @(posedge clk) begin
        if (word_valid)
            beat_fails <= word_fails[5:0] + word_fails[11:6] + word_fails[17:12] + word_fails[23:18];
    end

    always @(posedge clk) begin
        if (rst) begin
            beat_fails_valid <= 1'b0;
            beat_fails_last <= 1'b0;
        end else begin
            beat_fails_valid <= word_valid & ~clear_results;
            beat_fails_last <= word_last & ~clear_results;
        end
    end

    // Page total
    always @(posedge clk) begin
        if (rst | clear_results) begin
            failbits <= 18'd0;
            count_done <= 1'b0;
        end else if (beat_fails_valid) begin
            failbits <= failbits + beat_fails;
            count_done <= count_done | beat_fails_last;
        end
    end

endmodule
