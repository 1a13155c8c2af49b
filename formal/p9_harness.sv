// Proof 9 (open): core registers, sequencer and microcode SRAM as they stand (copy a) against the same with ucode_ram_mut (copy b, chip enable stuck at 1).
// Both copies take the same free APB-side requests, lane results and array-controller answers.
// The microcode macro is the stand-in of sram_models.v, and p9.sby ties its read value in both
// copies to ucode_read_value, so the two SRAM read registers take the same word whenever they
// load: copy a only on its chip enable, copy b on every edge. The assertions compare every
// output of both copies, and check that copy a never writes without its enable, so that both
// memories take the same writes and may share one read value.
module p9_harness (
    input  wire         clk, rst,
    input  wire         req, req_write,
    input  wire [11:2]  req_addr,
    input  wire [31:0]  req_wdata, ucode_read_value,
    input  wire [3:0]   req_strb, results_final, unrep_page, newrep_page, unrep_test, map_rd_done, arr_fail,
    input  wire [71:0]  failbits,
    input  wire [27:0]  used,
    input  wire [127:0] pools,
    input  wire [111:0] map_rd_data,
    input  wire         arr_ack
);
`define P9_COPY(UCODE_RAM, S) \
    wire        ce_``S, we_``S, ack_``S, err_``S, start_``S; \
    wire [7:0]  addr_``S, start_addr_``S; \
    wire [31:0] wdata_``S, rdata_``S, regs_out_``S; \
    wire [3:0]  mrq_``S; \
    wire [5:0]  mra_``S; \
    wire        busy_``S, sce_``S, stop_fail_``S, sticky_``S; \
    wire [7:0]  pc_``S, saddr_``S; \
    wire [15:0] loop0_``S; \
    wire [11:0] block_``S; \
    wire [9:0]  wl_``S; \
    wire [3:0]  pmask_``S, last_``S; \
    wire [86:0] seq_``S; \
    core_regs regs_``S (.clk(clk), .rst(rst), .scan_en(1'b0), .req(req), .req_addr(req_addr), \
        .req_wdata(req_wdata), .req_write(req_write), .req_strb(req_strb), .ack(ack_``S), .rdata(regs_out_``S), \
        .err(err_``S), .start(start_``S), .start_addr(start_addr_``S), .seq_busy(busy_``S), .seq_pc(pc_``S), \
        .seq_stop_fail(stop_fail_``S), .seq_loop0(loop0_``S), .seq_block(block_``S), .seq_wl(wl_``S), \
        .seq_pmask(pmask_``S), .seq_arrfail_last(last_``S), .seq_arrfail_sticky(sticky_``S), \
        .seq_ucode_ce(sce_``S), .seq_ucode_addr(saddr_``S), .ucode_ce(ce_``S), .ucode_we(we_``S), \
        .ucode_addr(addr_``S), .ucode_wdata(wdata_``S), .ucode_rdata(rdata_``S), .failbits(failbits), \
        .unrep_page(unrep_page), .newrep_page(newrep_page), .unrep_test(unrep_test), .used(used), \
        .pools(pools), .map_rd_req(mrq_``S), .map_rd_addr(mra_``S), .map_rd_data(map_rd_data), \
        .map_rd_done(map_rd_done)); \
    bist_sequencer u_seq_``S (.clk(clk), .rst(rst), .scan_en(1'b0), .start(start_``S), .start_addr(start_addr_``S), \
        .ucode_ce(sce_``S), .ucode_addr(saddr_``S), .ucode_rdata(rdata_``S), .busy(busy_``S), .done(seq_``S[0]), \
        .stop_fail(stop_fail_``S), .stop_toggle(seq_``S[1]), .pc(pc_``S), .loop0(loop0_``S), .block(block_``S), \
        .wl(wl_``S), .pmask(pmask_``S), .arrfail_last(last_``S), .arrfail_sticky(sticky_``S), \
        .page_start(seq_``S[5:2]), .page_read(seq_``S[6]), .page_threshold(seq_``S[9:7]), \
        .page_pattern(seq_``S[13:10]), .page_seed(seq_``S[29:14]), .page_block(seq_``S[41:30]), \
        .page_wl(seq_``S[51:42]), .clear_start(seq_``S[55:52]), .clear_counts(seq_``S[56]), \
        .clear_maps(seq_``S[57]), .results_final(results_final), .unrep_page(unrep_page), \
        .newrep_page(newrep_page), .failbits(failbits), .arr_req(seq_``S[58]), .arr_op(seq_``S[60:59]), \
        .arr_plane(seq_``S[64:61]), .arr_block(seq_``S[76:65]), .arr_wl(seq_``S[86:77]), \
        .arr_ack(arr_ack), .arr_fail(arr_fail)); \
    UCODE_RAM u_ucode_``S (.clk(clk), .ce(ce_``S), .we(we_``S), .addr(addr_``S), .wdata(wdata_``S), \
        .rdata(rdata_``S)); \
    wire [229:0] outputs_``S = {ack_``S, regs_out_``S, err_``S, mrq_``S, mra_``S, ce_``S, we_``S, addr_``S, \
        wdata_``S, seq_``S, busy_``S, stop_fail_``S, sticky_``S, pc_``S, loop0_``S, block_``S, wl_``S, \
        pmask_``S, last_``S};

    `P9_COPY(ucode_ram, a)
    `P9_COPY(ucode_ram_mut, b)

    always @* begin
        assert (!we_a || ce_a);
        assert (outputs_a == outputs_b);
    end
endmodule
