// Scarban-BIST top level
module scarban_bist #(
    parameter REPAIR_DOMAINS = 8
) (
    input  wire         core_clk,
    input  wire         core_rst_n,

    input  wire         apb_clk,
    input  wire         apb_presetn,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]   apb_pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    output wire         sts_busy,
    output wire         sts_done,
    output wire         sts_fail,
    output wire         sts_irq,

    output wire         arr_req,
    output wire [1:0]   arr_op,
    output wire [3:0]   arr_plane,
    output wire [11:0]  arr_block,
    output wire [9:0]   arr_wl,
    input  wire         arr_ack,
    input  wire [3:0]   arr_fail,

    input  wire [127:0] pb0_rdata,
    output wire         pb0_ren,
    output wire [127:0] pb0_wdata,
    output wire         pb0_wen,
    input  wire [127:0] pb1_rdata,
    output wire         pb1_ren,
    output wire [127:0] pb1_wdata,
    output wire         pb1_wen,
    input  wire [127:0] pb2_rdata,
    output wire         pb2_ren,
    output wire [127:0] pb2_wdata,
    output wire         pb2_wen,
    input  wire [127:0] pb3_rdata,
    output wire         pb3_ren,
    output wire [127:0] pb3_wdata,
    output wire         pb3_wen,

    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         scan_mode,
    // Chains are stitched after placement, so the RTL only holds the ports
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    generate
        if (REPAIR_DOMAINS != 8 && REPAIR_DOMAINS != 16) begin : gen_bad_parameter
            $error("REPAIR_DOMAINS must be 8 or 16");
        end
    endgenerate

    assign scan_out = 16'd0;

    // Clock trees and resets
    wire core_clock;
    wire apb_clock;
    wire core_rst;
    wire apb_rst;

    clock_mux u_core_clk_mux (
        .clk_func (core_clk),
        .clk_test (scan_clk),
        .select   (scan_mode),
        .clk_out  (core_clock)
    );

    clock_mux u_apb_clk_mux (
        .clk_func (apb_clk),
        .clk_test (scan_clk),
        .select   (scan_mode),
        .clk_out  (apb_clock)
    );

    reset_sync u_core_rst_sync (
        .clk         (core_clock),
        .rst_n_async (core_rst_n),
        .rst         (core_rst)
    );

    reset_sync u_apb_rst_sync (
        .clk         (apb_clock),
        .rst_n_async (apb_presetn),
        .rst         (apb_rst)
    );

    // APB bridge and core registers
    wire        core_req;
    wire [11:2] core_addr;
    wire [31:0] core_wdata;
    wire        core_write;
    wire [3:0]  core_strb;
    wire        core_ack;
    wire [31:0] core_rdata;
    wire        core_err;

    wire        seq_start;
    wire [7:0]  seq_start_addr;
    wire        seq_busy;
    wire        seq_done;
    wire        seq_stop_fail;
    wire        seq_stop_toggle;
    wire [7:0]  seq_pc;
    wire [15:0] seq_loop0;
    wire [11:0] seq_block;
    wire [9:0]  seq_wl;
    wire [3:0]  seq_pmask;
    wire [3:0]  seq_arrfail_last;
    wire        seq_arrfail_sticky;
    wire        seq_ucode_ce;
    wire [7:0]  seq_ucode_addr;

    wire        ucode_ce;
    wire        ucode_we;
    wire [7:0]  ucode_addr;
    wire [31:0] ucode_wdata;
    wire [31:0] ucode_rdata;

    wire [3:0]  page_start;
    wire        page_read;
    wire [2:0]  page_threshold;
    wire [3:0]  page_pattern;
    wire [15:0] page_seed;
    wire [11:0] page_block;
    wire [9:0]  page_wl;
    wire [3:0]  clear_start;
    wire        clear_counts;
    wire        clear_maps;

    wire [3:0]  results_final;
    wire [71:0] failbits;
    wire [3:0]  unrep_page;
    wire [3:0]  newrep_page;
    wire [3:0]  unrep_test;
    wire [27:0] used;
    wire [16*REPAIR_DOMAINS-1:0] pools;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  clearing;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]  map_rd_req;
    wire [5:0]  map_rd_addr;
    wire [111:0] map_rd_data;
    wire [3:0]  map_rd_done;

    apb_bridge u_apb (
        .clk              (apb_clock),
        .rst              (apb_rst),
        .scan_en          (scan_en),
        .psel             (apb_psel),
        .penable          (apb_penable),
        .pwrite           (apb_pwrite),
        .paddr            (apb_paddr),
        .pwdata           (apb_pwdata),
        .pstrb            (apb_pstrb),
        .prdata           (apb_prdata),
        .pready           (apb_pready),
        .pslverr          (apb_pslverr),
        .sts_busy         (sts_busy),
        .sts_done         (sts_done),
        .sts_fail         (sts_fail),
        .sts_irq          (sts_irq),
        .core_req         (core_req),
        .core_addr        (core_addr),
        .core_wdata       (core_wdata),
        .core_write       (core_write),
        .core_strb        (core_strb),
        .core_ack         (core_ack),
        .core_rdata       (core_rdata),
        .core_err         (core_err),
        .core_busy        (seq_busy),
        .core_done        (seq_done),
        .core_fail        (seq_stop_fail),
        .core_stop_toggle (seq_stop_toggle),
        .core_in_reset    (core_rst)
    );

    core_regs #(
        .REPAIR_DOMAINS (REPAIR_DOMAINS)
    ) u_regs (
        .clk                (core_clock),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .req                (core_req),
        .req_addr           (core_addr),
        .req_wdata          (core_wdata),
        .req_write          (core_write),
        .req_strb           (core_strb),
        .ack                (core_ack),
        .rdata              (core_rdata),
        .err                (core_err),
        .start              (seq_start),
        .start_addr         (seq_start_addr),
        .seq_busy           (seq_busy),
        .seq_pc             (seq_pc),
        .seq_stop_fail      (seq_stop_fail),
        .seq_loop0          (seq_loop0),
        .seq_block          (seq_block),
        .seq_wl             (seq_wl),
        .seq_pmask          (seq_pmask),
        .seq_arrfail_last   (seq_arrfail_last),
        .seq_arrfail_sticky (seq_arrfail_sticky),
        .seq_ucode_ce       (seq_ucode_ce),
        .seq_ucode_addr     (seq_ucode_addr),
        .ucode_ce           (ucode_ce),
        .ucode_we           (ucode_we),
        .ucode_addr         (ucode_addr),
        .ucode_wdata        (ucode_wdata),
        .ucode_rdata        (ucode_rdata),
        .failbits           (failbits),
        .unrep_page         (unrep_page),
        .newrep_page        (newrep_page),
        .unrep_test         (unrep_test),
        .used               (used),
        .pools              (pools),
        .map_rd_req         (map_rd_req),
        .map_rd_addr        (map_rd_addr),
        .map_rd_data        (map_rd_data),
        .map_rd_done        (map_rd_done)
    );

    // Sequencer and microcode store
    bist_sequencer u_seq (
        .clk            (core_clock),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .start          (seq_start),
        .start_addr     (seq_start_addr),
        .ucode_ce       (seq_ucode_ce),
        .ucode_addr     (seq_ucode_addr),
        .ucode_rdata    (ucode_rdata),
        .busy           (seq_busy),
        .done           (seq_done),
        .stop_fail      (seq_stop_fail),
        .stop_toggle    (seq_stop_toggle),
        .pc             (seq_pc),
        .loop0          (seq_loop0),
        .block          (seq_block),
        .wl             (seq_wl),
        .pmask          (seq_pmask),
        .arrfail_last   (seq_arrfail_last),
        .arrfail_sticky (seq_arrfail_sticky),
        .page_start     (page_start),
        .page_read      (page_read),
        .page_threshold (page_threshold),
        .page_pattern   (page_pattern),
        .page_seed      (page_seed),
        .page_block     (page_block),
        .page_wl        (page_wl),
        .clear_start    (clear_start),
        .clear_counts   (clear_counts),
        .clear_maps     (clear_maps),
        .results_final  (results_final),
        .unrep_page     (unrep_page),
        .newrep_page    (newrep_page),
        .failbits       (failbits),
        .arr_req        (arr_req),
        .arr_op         (arr_op),
        .arr_plane      (arr_plane),
        .arr_block      (arr_block),
        .arr_wl         (arr_wl),
        .arr_ack        (arr_ack),
        .arr_fail       (arr_fail)
    );

    ucode_ram u_ucode (
        .clk   (core_clock),
        .ce    (ucode_ce),
        .we    (ucode_we),
        .addr  (ucode_addr),
        .wdata (ucode_wdata),
        .rdata (ucode_rdata)
    );

    // Plane lanes
    plane_lane #(
        .PLANE          (0),
        .REPAIR_DOMAINS (REPAIR_DOMAINS)
    ) u_lane0 (
        .clk            (core_clock),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .page_start     (page_start[0]),
        .page_read      (page_read),
        .page_threshold (page_threshold),
        .page_pattern   (page_pattern),
        .page_seed      (page_seed),
        .page_block     (page_block),
        .page_wl        (page_wl),
        .clear_start    (clear_start[0]),
        .clear_counts   (clear_counts),
        .clear_maps     (clear_maps),
        .map_rd_req     (map_rd_req[0]),
        .map_rd_addr    (map_rd_addr),
        .pb_rdata       (pb0_rdata),
        .pb_ren         (pb0_ren),
        .pb_wen         (pb0_wen),
        .pb_wdata       (pb0_wdata),
        .results_final  (results_final[0]),
        .failbits       (failbits[17:0]),
        .unrep_page     (unrep_page[0]),
        .newrep_page    (newrep_page[0]),
        .unrep_test     (unrep_test[0]),
        .used           (used[6:0]),
        .pools          (pools[4*REPAIR_DOMAINS-1:0]),
        .clearing       (clearing[0]),
        .map_rd_data    (map_rd_data[27:0]),
        .map_rd_done    (map_rd_done[0])
    );

    plane_lane #(
        .PLANE          (1),
        .REPAIR_DOMAINS (REPAIR_DOMAINS)
    ) u_lane1 (
        .clk            (core_clock),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .page_start     (page_start[1]),
        .page_read      (page_read),
        .page_threshold (page_threshold),
        .page_pattern   (page_pattern),
        .page_seed      (page_seed),
        .page_block     (page_block),
        .page_wl        (page_wl),
        .clear_start    (clear_start[1]),
        .clear_counts   (clear_counts),
        .clear_maps     (clear_maps),
        .map_rd_req     (map_rd_req[1]),
        .map_rd_addr    (map_rd_addr),
        .pb_rdata       (pb1_rdata),
        .pb_ren         (pb1_ren),
        .pb_wen         (pb1_wen),
        .pb_wdata       (pb1_wdata),
        .results_final  (results_final[1]),
        .failbits       (failbits[35:18]),
        .unrep_page     (unrep_page[1]),
        .newrep_page    (newrep_page[1]),
        .unrep_test     (unrep_test[1]),
        .used           (used[13:7]),
        .pools          (pools[8*REPAIR_DOMAINS-1:4*REPAIR_DOMAINS]),
        .clearing       (clearing[1]),
        .map_rd_data    (map_rd_data[55:28]),
        .map_rd_done    (map_rd_done[1])
    );

    plane_lane #(
        .PLANE          (2),
        .REPAIR_DOMAINS (REPAIR_DOMAINS)
    ) u_lane2 (
        .clk            (core_clock),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .page_start     (page_start[2]),
        .page_read      (page_read),
        .page_threshold (page_threshold),
        .page_pattern   (page_pattern),
        .page_seed      (page_seed),
        .page_block     (page_block),
        .page_wl        (page_wl),
        .clear_start    (clear_start[2]),
        .clear_counts   (clear_counts),
        .clear_maps     (clear_maps),
        .map_rd_req     (map_rd_req[2]),
        .map_rd_addr    (map_rd_addr),
        .pb_rdata       (pb2_rdata),
        .pb_ren         (pb2_ren),
        .pb_wen         (pb2_wen),
        .pb_wdata       (pb2_wdata),
        .results_final  (results_final[2]),
        .failbits       (failbits[53:36]),
        .unrep_page     (unrep_page[2]),
        .newrep_page    (newrep_page[2]),
        .unrep_test     (unrep_test[2]),
        .used           (used[20:14]),
        .pools          (pools[12*REPAIR_DOMAINS-1:8*REPAIR_DOMAINS]),
        .clearing       (clearing[2]),
        .map_rd_data    (map_rd_data[83:56]),
        .map_rd_done    (map_rd_done[2])
    );

    plane_lane #(
        .PLANE          (3),
        .REPAIR_DOMAINS (REPAIR_DOMAINS)
    ) u_lane3 (
        .clk            (core_clock),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .page_start     (page_start[3]),
        .page_read      (page_read),
        .page_threshold (page_threshold),
        .page_pattern   (page_pattern),
        .page_seed      (page_seed),
        .page_block     (page_block),
        .page_wl        (page_wl),
        .clear_start    (clear_start[3]),
        .clear_counts   (clear_counts),
        .clear_maps     (clear_maps),
        .map_rd_req     (map_rd_req[3]),
        .map_rd_addr    (map_rd_addr),
        .pb_rdata       (pb3_rdata),
        .pb_ren         (pb3_ren),
        .pb_wen         (pb3_wen),
        .pb_wdata       (pb3_wdata),
        .results_final  (results_final[3]),
        .failbits       (failbits[71:54]),
        .unrep_page     (unrep_page[3]),
        .newrep_page    (newrep_page[3]),
        .unrep_test     (unrep_test[3]),
        .used           (used[27:21]),
        .pools          (pools[16*REPAIR_DOMAINS-1:12*REPAIR_DOMAINS]),
        .clearing       (clearing[3]),
        .map_rd_data    (map_rd_data[111:84]),
        .map_rd_done    (map_rd_done[3])
    );

endmodule
