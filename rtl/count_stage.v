// Read-modify-write of the column counts in the 256x64 count SRAM. One SRAM word
// covers four beats. It is read ahead into the count word register, updated in
// place by four allocate cycles and handed to the write-back register on the
// fourth, while the next word is loaded. The count word register rotates by one
// beat (16 bits) per allocate, so the current beat's four nibbles are always at
// bits 15:0 and the word is back in order after its fourth beat.
module count_stage (
    input  wire        clk,
    input  wire        rst,

    // page settings, loaded after the previous page has left allocate
    input  wire        settings_load,
    input  wire [2:0]  threshold,

    // read strobes on the page-buffer port
    input  wire        strobe_read,
    input  wire [9:0]  strobe_beat,

    // compare stage
    input  wire        beat_valid,
    input  wire [3:0]  column_fail,

    // allocator
    input  wire [3:0]  grant,
    output wire [3:0]  due,
    output wire [11:0] next_count,
    output reg  [9:0]  alloc_beat,

    // count clear
    input  wire        clear_drive,
    input  wire [7:0]  clear_addr,

    // count SRAM
    output wire        ram_ce,
    output wire        ram_we,
    output wire [7:0]  ram_addr,
    output wire [63:0] ram_wdata,
    input  wire [63:0] ram_rdata
);

    reg  [7:0]  threshold_met;
    reg  [63:0] count_word;
    reg  [63:0] writeback_word;
    reg  [7:0]  writeback_addr;
    reg         writeback_pending;
    reg         word_ready;

    wire [15:0] beat_update;
    wire [63:0] rotated_word;

    // Threshold table
    // Entry k is set when a failing column with count k reaches the threshold.
    // Threshold 0 acts as 1, and a saturated count of 7 always does.
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_threshold
            always @(posedge clk) begin
                if (settings_load)
                    threshold_met[k] <= (k + 1 >= threshold);
            end
        end
    endgenerate

    // Column update
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_column
            wire       repaired = count_word[4*i+3];
            wire [2:0] count = count_word[4*i+2:4*i];
            wire [2:0] count_plus = (count == 3'd7) ? 3'd7 : count + 3'd1;

            assign due[i] = column_fail[i] & ~repaired & threshold_met[count];
            assign next_count[3*i+2:3*i] = count_plus;
            assign beat_update[4*i+3:4*i] = column_fail[i] ? {repaired | grant[i], count_plus} : {repaired, count};
        end
    endgenerate

    assign rotated_word = {beat_update, count_word[63:16]};

    // Allocate beat counter
    // Every page has exactly 1,024 beats, so the counter wraps back to 0 at the
    // end of each page and needs no restart.
    always @(posedge clk) begin
        if (rst)
            alloc_beat <= 10'd0;
        else if (beat_valid)
            alloc_beat <= alloc_beat + 10'd1;
    end

    // SRAM schedule
    // Word k is read when the strobe of beat 4k+1 is out, so it is on rd_out
    // for the edge that allocates beat 4k-1. A pending write-back gives way to
    // a read and goes one cycle later. That only happens when a read page follows
    // the previous one at once, and its word 0 read meets word 255's write-back.
    wire read_go = strobe_read & (strobe_beat[1:0] == 2'd1);
    wire write_go = writeback_pending & ~read_go & ~clear_drive;
    wire last_of_word = beat_valid & (alloc_beat[1:0] == 2'd3);

    assign ram_ce = clear_drive | read_go | writeback_pending;
    assign ram_we = clear_drive | write_go;
    assign ram_addr = clear_drive ? clear_addr : (read_go ? strobe_beat[9:2] : writeback_addr);
    assign ram_wdata = clear_drive ? 64'd0 : writeback_word;

    always @(posedge clk) begin
        if (rst) begin
            word_ready <= 1'b0;
            writeback_pending <= 1'b0;
        end else begin
            word_ready <= read_go & ~clear_drive;
            if (last_of_word)
                writeback_pending <= 1'b1;
            else if (write_go)
                writeback_pending <= 1'b0;
        end
    end

    // Count word and write-back registers
    always @(posedge clk) begin
        if (word_ready)
            count_word <= ram_rdata;
        else if (beat_valid)
            count_word <= rotated_word;
    end

    always @(posedge clk) begin
        if (last_of_word) begin
            writeback_word <= rotated_word;
            writeback_addr <= alloc_beat[9:2];
        end
    end

endmodule
