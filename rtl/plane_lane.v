// Test lane of one plane. It streams a page over the page-buffer port, programs
// or compares it, counts failing columns in the count SRAM and allocates spares
// into the repair map. The control here runs the strobes, the clears and the
// results-final flag, and keeps the lane clock open while any of them is busy.
module plane_lane #(
    parameter PLANE = 0,
    parameter REPAIR_DOMAINS = 8
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // sequencer
    input  wire         page_start,
    input  wire         page_read,
    input  wire [2:0]   page_threshold,
    input  wire [3:0]   page_pattern,
    input  wire [15:0]  page_seed,
    input  wire [11:0]  page_block,
    input  wire [9:0]   page_wl,
    input  wire         clear_start,
    input  wire         clear_counts,
    input  wire         clear_maps,

    // map read
    input  wire         map_rd_req,
    input  wire [5:0]   map_rd_addr,
    output wire [27:0]  map_rd_data,
    output wire         map_rd_done,

    // page buffer
    input  wire [127:0] pb_rdata,
    output wire         pb_ren,
    output wire         pb_wen,
    output wire [127:0] pb_wdata,

    // results
    output reg          results_final,
    output wire [17:0]  failbits,
    output wire         unrep_page,
    output wire         newrep_page,
    output wire         unrep_test,
    output wire [6:0]   used,
    output wire [4*REPAIR_DOMAINS-1:0] pools,
    output wire         clearing
);

    generate
        if (REPAIR_DOMAINS != 8 && REPAIR_DOMAINS != 16) begin : g_bad_domains
            repair_domains_must_be_8_or_16 u_bad ();
        end
    endgenerate

    wire lane_clk;
    wire gate_enable;
    wire read_start = page_start & page_read;

    // Strobes
    reg       strobe_read;
    reg       strobe_write;
    reg [9:0] strobe_beat;
    reg       sample;
    reg       sample_last;

    always @(posedge lane_clk) begin
        if (rst) begin
            strobe_read <= 1'b0;
            strobe_write <= 1'b0;
            strobe_beat <= 10'd0;
        end else if (page_start) begin
            strobe_read <= page_read;
            strobe_write <= ~page_read;
            strobe_beat <= 10'd0;
        end else if (strobe_read | strobe_write) begin
            strobe_beat <= strobe_beat + 10'd1;
            if (strobe_beat == 10'd1023) begin
                strobe_read <= 1'b0;
                strobe_write <= 1'b0;
            end
        end
    end

    assign pb_ren = strobe_read;
    assign pb_wen = strobe_write;

    // The beat of a strobe is on pb_rdata for the second edge after it
    always @(posedge lane_clk) begin
        if (rst) begin
            sample <= 1'b0;
            sample_last <= 1'b0;
        end else begin
            sample <= strobe_read;
            sample_last <= strobe_read & (strobe_beat == 10'd1023);
        end
    end

    // Allocate settings
    // A read page that follows another at once still allocates the old page's
    // last beat on the edge after page start. Threshold and block therefore
    // reach the allocate stage two edges after page start, ahead of the new
    // page's first beat.
    reg [1:0]  settings_delay;
    reg [2:0]  threshold_q;
    reg [11:0] block_q;

    always @(posedge lane_clk) begin
        if (rst)
            settings_delay <= 2'd0;
        else
            settings_delay <= {settings_delay[0], read_start};
    end

    always @(posedge lane_clk) begin
        if (read_start) begin
            threshold_q <= page_threshold;
            block_q <= page_block;
        end
    end

    // Clears
    // The first write of a clear is driven in the cycle of clear_start, so the
    // SRAMs write address 0 at the next edge.
    reg       clear_counts_q;
    reg       clear_maps_q;
    reg [7:0] clear_addr;

    wire count_clear_drive = (clear_start & clear_counts) | clear_counts_q;
    wire map_clear_drive = (clear_start & clear_maps) | clear_maps_q;
    wire clear_more = (clear_counts_q & (clear_addr != 8'd255)) | (clear_maps_q & (clear_addr != 8'd63));

    always @(posedge lane_clk) begin
        if (rst) begin
            clear_counts_q <= 1'b0;
            clear_maps_q <= 1'b0;
            clear_addr <= 8'd0;
        end else if (clear_start) begin
            clear_counts_q <= clear_counts;
            clear_maps_q <= clear_maps;
            clear_addr <= {7'd0, clear_counts | clear_maps};
        end else begin
            if (clear_addr == 8'd255)
                clear_counts_q <= 1'b0;
            if (clear_addr == 8'd63)
                clear_maps_q <= 1'b0;
            clear_addr <= clear_more ? clear_addr + 8'd1 : 8'd0;
        end
    end

    assign clearing = clear_counts_q | clear_maps_q;

    // Results final
    wire count_done;
    wire queue_busy;
    wire map_read_busy;

    always @(posedge lane_clk) begin
        if (rst)
            results_final <= 1'b1;
        else if (read_start)
            results_final <= 1'b0;
        else if (count_done & ~queue_busy)
            results_final <= 1'b1;
    end

    // Clock gate
    assign gate_enable = page_start | clear_start | map_rd_req | strobe_read | strobe_write | ~results_final | clearing | map_read_busy;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .reset       (rst),
        .gated_clk   (lane_clk)
    );

    // Pattern generator
    wire [127:0] expected;

    pattern_gen #(
        .PLANE (PLANE)
    ) u_pattern (
        .clk          (lane_clk),
        .rst          (rst),
        .page_start   (page_start),
        .page_read    (page_read),
        .page_pattern (page_pattern),
        .page_seed    (page_seed),
        .page_block   (page_block),
        .page_wl      (page_wl),
        .pb_wdata     (pb_wdata),
        .expected     (expected)
    );

    // Compare
    wire [3:0] column_fail;
    wire       beat_valid;
    wire       beat_keep;

    compare u_compare (
        .clk           (lane_clk),
        .rst           (rst),
        .sample        (sample),
        .sample_last   (sample_last),
        .pb_rdata      (pb_rdata),
        .expected      (expected),
        .clear_results (read_start),
        .column_fail   (column_fail),
        .beat_valid    (beat_valid),
        .beat_keep     (beat_keep),
        .failbits      (failbits),
        .count_done    (count_done)
    );

    // Count stage and count SRAM
    wire [3:0]  grant;
    wire [3:0]  due;
    wire [11:0] next_count;
    wire [9:0]  alloc_beat;
    wire        count_ce;
    wire        count_we;
    wire [7:0]  count_addr;
    wire [63:0] count_wdata;
    wire [63:0] count_rdata;

    count_stage u_count_stage (
        .clk           (lane_clk),
        .rst           (rst),
        .settings_load (settings_delay[1]),
        .threshold     (threshold_q),
        .strobe_read   (strobe_read),
        .strobe_beat   (strobe_beat),
        .beat_valid    (beat_valid),
        .column_fail   (column_fail),
        .grant         (grant),
        .due           (due),
        .next_count    (next_count),
        .alloc_beat    (alloc_beat),
        .clear_drive   (count_clear_drive),
        .clear_addr    (clear_addr),
        .ram_ce        (count_ce),
        .ram_we        (count_we),
        .ram_addr      (count_addr),
        .ram_wdata     (count_wdata),
        .ram_rdata     (count_rdata)
    );

    count_ram u_count (
        .clk   (clk),
        .ce    (count_ce),
        .we    (count_we),
        .addr  (count_addr),
        .wdata (count_wdata),
        .rdata (count_rdata)
    );

    // Allocator and map SRAM
    wire        map_ce;
    wire        map_we;
    wire [5:0]  map_addr;
    wire [27:0] map_wdata;
    wire [27:0] map_rdata;

    repair_alloc #(
        .REPAIR_DOMAINS (REPAIR_DOMAINS)
    ) u_alloc (
        .clk           (lane_clk),
        .rst           (rst),
        .settings_load (settings_delay[1]),
        .page_block    (block_q),
        .beat_valid    (beat_valid),
        .beat_keep     (beat_keep),
        .alloc_beat    (alloc_beat),
        .due           (due),
        .next_count    (next_count),
        .grant         (grant),
        .clear_results (read_start),
        .unrep_page    (unrep_page),
        .newrep_page   (newrep_page),
        .unrep_test    (unrep_test),
        .used          (used),
        .pools         (pools),
        .queue_busy    (queue_busy),
        .clear_start   (clear_start & clear_maps),
        .clear_drive   (map_clear_drive),
        .clear_addr    (clear_addr[5:0]),
        .clear_busy    (clear_start | clearing),
        .map_rd_req    (map_rd_req),
        .map_rd_addr   (map_rd_addr),
        .map_rd_data   (map_rd_data),
        .map_rd_done   (map_rd_done),
        .map_read_busy (map_read_busy),
        .ram_ce        (map_ce),
        .ram_we        (map_we),
        .ram_addr      (map_addr),
        .ram_wdata     (map_wdata),
        .ram_rdata     (map_rdata)
    );

    map_ram u_map (
        .clk   (clk),
        .ce    (map_ce),
        .we    (map_we),
        .addr  (map_addr),
        .wdata (map_wdata),
        .rdata (map_rdata)
    );

endmodule
