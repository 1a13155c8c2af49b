// Proof 109: APB bridge and core registers, original against core_regs_mut (mutant or variant), free APB inputs, clocks and resets.
// Copy a is the RTL as it stands; copy b is the same bridge with core_regs_mut, the core registers
// built by formal.mk from a patch in formal/mutants/. Everything the two copies share is a free
// input: both clocks, both resets, the APB requester and all the sequencer, microcode and lane
// values that the core registers read. The assertions compare every output of the bridge and
// every core-register output that leaves the pair (sequencer start, microcode port, map reads).
module p109_miter (
    input  wire         apb_clock, core_clock, apb_rst, core_rst,
    input  wire         psel, penable, pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    input  wire [3:0]   pstrb,
    input  wire         seq_busy, seq_stop_fail, seq_arrfail_sticky, seq_ucode_ce,
    input  wire [7:0]   seq_pc, seq_ucode_addr,
    input  wire [15:0]  seq_loop0,
    input  wire [11:0]  seq_block,
    input  wire [9:0]   seq_wl,
    input  wire [3:0]   seq_pmask, seq_arrfail_last,
    input  wire [31:0]  ucode_rdata,
    input  wire [71:0]  failbits,
    input  wire [3:0]   unrep_page, newrep_page, unrep_test, map_rd_done,
    input  wire [27:0]  used,
    input  wire [127:0] pools,
    input  wire [111:0] map_rd_data,
    input  wire         core_done, core_fail, core_toggle
);
    wire [31:0] prdata_a, prdata_b;
    wire pready_a, pready_b, pslverr_a, pslverr_b;
    wire [3:0] sts_a, sts_b;
    wire req_a, req_b, cw_a, cw_b, ack_a, ack_b, err_a, err_b;
    wire [11:2] ca_a, ca_b;
    wire [31:0] cd_a, cd_b, rd_a, rd_b;
    wire [3:0] cs_a, cs_b;
    wire start_a, start_b;
    wire [7:0] sa_a, sa_b, ua_a, ua_b;
    wire uce_a, uce_b, uwe_a, uwe_b;
    wire [31:0] uwd_a, uwd_b;
    wire [3:0] mrq_a, mrq_b;
    wire [5:0] mra_a, mra_b;

    apb_bridge bridge_a (.clk(apb_clock), .rst(apb_rst), .scan_en(1'b0), .psel(psel), .penable(penable),
        .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata), .pstrb(pstrb), .prdata(prdata_a),
        .pready(pready_a), .pslverr(pslverr_a), .sts_busy(sts_a[0]), .sts_done(sts_a[1]),
        .sts_fail(sts_a[2]), .sts_irq(sts_a[3]), .core_req(req_a), .core_addr(ca_a),
        .core_wdata(cd_a), .core_write(cw_a), .core_strb(cs_a), .core_ack(ack_a), .core_rdata(rd_a),
        .core_err(err_a), .core_busy(seq_busy), .core_done(core_done), .core_fail(core_fail),
        .core_stop_toggle(core_toggle), .core_in_reset(core_rst));
    apb_bridge bridge_b (.clk(apb_clock), .rst(apb_rst), .scan_en(1'b0), .psel(psel), .penable(penable),
        .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata), .pstrb(pstrb), .prdata(prdata_b),
        .pready(pready_b), .pslverr(pslverr_b), .sts_busy(sts_b[0]), .sts_done(sts_b[1]),
        .sts_fail(sts_b[2]), .sts_irq(sts_b[3]), .core_req(req_b), .core_addr(ca_b),
        .core_wdata(cd_b), .core_write(cw_b), .core_strb(cs_b), .core_ack(ack_b), .core_rdata(rd_b),
        .core_err(err_b), .core_busy(seq_busy), .core_done(core_done), .core_fail(core_fail),
        .core_stop_toggle(core_toggle), .core_in_reset(core_rst));
    core_regs regs_a (.clk(core_clock), .rst(core_rst), .scan_en(1'b0), .req(req_a), .req_addr(ca_a),
        .req_wdata(cd_a), .req_write(cw_a), .req_strb(cs_a), .ack(ack_a), .rdata(rd_a), .err(err_a),
        .start(start_a), .start_addr(sa_a), .seq_busy(seq_busy), .seq_pc(seq_pc),
        .seq_stop_fail(seq_stop_fail), .seq_loop0(seq_loop0), .seq_block(seq_block), .seq_wl(seq_wl),
        .seq_pmask(seq_pmask), .seq_arrfail_last(seq_arrfail_last), .seq_arrfail_sticky(seq_arrfail_sticky),
        .seq_ucode_ce(seq_ucode_ce), .seq_ucode_addr(seq_ucode_addr), .ucode_ce(uce_a), .ucode_we(uwe_a),
        .ucode_addr(ua_a), .ucode_wdata(uwd_a), .ucode_rdata(ucode_rdata), .failbits(failbits),
        .unrep_page(unrep_page), .newrep_page(newrep_page), .unrep_test(unrep_test), .used(used),
        .pools(pools), .map_rd_req(mrq_a), .map_rd_addr(mra_a), .map_rd_data(map_rd_data),
        .map_rd_done(map_rd_done));
    core_regs_mut regs_b (.clk(core_clock), .rst(core_rst), .scan_en(1'b0), .req(req_b), .req_addr(ca_b),
        .req_wdata(cd_b), .req_write(cw_b), .req_strb(cs_b), .ack(ack_b), .rdata(rd_b), .err(err_b),
        .start(start_b), .start_addr(sa_b), .seq_busy(seq_busy), .seq_pc(seq_pc),
        .seq_stop_fail(seq_stop_fail), .seq_loop0(seq_loop0), .seq_block(seq_block), .seq_wl(seq_wl),
        .seq_pmask(seq_pmask), .seq_arrfail_last(seq_arrfail_last), .seq_arrfail_sticky(seq_arrfail_sticky),
        .seq_ucode_ce(seq_ucode_ce), .seq_ucode_addr(seq_ucode_addr), .ucode_ce(uce_b), .ucode_we(uwe_b),
        .ucode_addr(ua_b), .ucode_wdata(uwd_b), .ucode_rdata(ucode_rdata), .failbits(failbits),
        .unrep_page(unrep_page), .newrep_page(newrep_page), .unrep_test(unrep_test), .used(used),
        .pools(pools), .map_rd_req(mrq_b), .map_rd_addr(mra_b), .map_rd_data(map_rd_data),
        .map_rd_done(map_rd_done));

    always @* begin
        assert ({prdata_a, pready_a, pslverr_a, sts_a} == {prdata_b, pready_b, pslverr_b, sts_b});
        assert ({start_a, sa_a, uce_a, uwe_a, ua_a, uwd_a, mrq_a, mra_a} ==
                {start_b, sa_b, uce_b, uwe_b, ua_b, uwd_b, mrq_b, mra_b});
    end
endmodule
