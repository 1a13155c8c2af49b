// Proof 101: the sequencer driving lane 3 as it stands (copy a) and as plane_lane_mut (copy b, mutant or variant); the allocators' block registers must agree.
// The sequencer runs free microcode (any instruction in every cycle) from free start requests
// and reads free lane results, so it covers every program and every lane behaviour. Both lane
// copies are the whole lane, with the sequencer's page and clear commands, the same free
// page-buffer data and map read requests, and (through sram_models.v) the same free SRAM read
// data. The lane's block register (block_q) has one reader, the allocator's block register
// (repair_alloc.v, loaded on settings_load), so the two lanes differ in nothing else as long as
// the two allocator registers agree. The probes below are tied to them by p101.sby.
module p101_harness (
    input  wire         clk, rst,
    input  wire         start,
    input  wire [7:0]   start_addr,
    input  wire [31:0]  ucode_rdata,
    input  wire [3:0]   results_final, unrep_page, newrep_page, arr_fail,
    input  wire [71:0]  failbits,
    input  wire         arr_ack,
    input  wire         map_rd_req,
    input  wire [5:0]   map_rd_addr,
    input  wire [127:0] pb_rdata,
    input  wire [63:0]  count_read_value,
    input  wire [27:0]  map_read_value
);
    wire [3:0]  page_start, clear_start;
    wire        page_read, clear_counts, clear_maps;
    wire [2:0]  page_threshold;
    wire [3:0]  page_pattern;
    wire [15:0] page_seed;
    wire [11:0] page_block;
    wire [9:0]  page_wl;

    bist_sequencer u_seq (.clk(clk), .rst(rst), .scan_en(1'b0), .start(start), .start_addr(start_addr),
        .ucode_ce(), .ucode_addr(), .ucode_rdata(ucode_rdata), .busy(), .done(), .stop_fail(),
        .stop_toggle(), .pc(), .loop0(), .block(), .wl(), .pmask(), .arrfail_last(), .arrfail_sticky(),
        .page_start(page_start), .page_read(page_read), .page_threshold(page_threshold),
        .page_pattern(page_pattern), .page_seed(page_seed), .page_block(page_block), .page_wl(page_wl),
        .clear_start(clear_start), .clear_counts(clear_counts), .clear_maps(clear_maps),
        .results_final(results_final), .unrep_page(unrep_page), .newrep_page(newrep_page),
        .failbits(failbits), .arr_req(), .arr_op(), .arr_plane(), .arr_block(), .arr_wl(),
        .arr_ack(arr_ack), .arr_fail(arr_fail));

`define P101_LANE(MODULE, S) \
    wire [27:0]  map_rd_data_``S; \
    wire         map_rd_done_``S, pb_ren_``S, pb_wen_``S, results_final_``S; \
    wire [127:0] pb_wdata_``S; \
    wire [17:0]  failbits_``S; \
    wire         unrep_page_``S, newrep_page_``S, unrep_test_``S, clearing_``S; \
    wire [6:0]   used_``S; \
    wire [31:0]  pools_``S; \
    MODULE #(.PLANE(3), .REPAIR_DOMAINS(8)) u_lane_``S (.clk(clk), .rst(rst), .scan_en(1'b0), \
        .page_start(page_start[3]), .page_read(page_read), .page_threshold(page_threshold), \
        .page_pattern(page_pattern), .page_seed(page_seed), .page_block(page_block), .page_wl(page_wl), \
        .clear_start(clear_start[3]), .clear_counts(clear_counts), .clear_maps(clear_maps), \
        .map_rd_req(map_rd_req), .map_rd_addr(map_rd_addr), .map_rd_data(map_rd_data_``S), \
        .map_rd_done(map_rd_done_``S), .pb_rdata(pb_rdata), .pb_ren(pb_ren_``S), .pb_wen(pb_wen_``S), \
        .pb_wdata(pb_wdata_``S), .results_final(results_final_``S), .failbits(failbits_``S), \
        .unrep_page(unrep_page_``S), .newrep_page(newrep_page_``S), .unrep_test(unrep_test_``S), \
        .used(used_``S), .pools(pools_``S), .clearing(clearing_``S));

    `P101_LANE(plane_lane, a)
    `P101_LANE(plane_lane_mut, b)

    // u_lane_a.u_alloc.block and u_lane_b.u_alloc.block, tied in p101.sby
    wire [11:0] alloc_block_a, alloc_block_b;

    always @*
        assert (alloc_block_a == alloc_block_b);
endmodule
