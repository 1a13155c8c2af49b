// Repair map on the 64x28 SRAM macro
module map_ram (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [5:0]  addr,
    input  wire [27:0] wdata,
    output wire [27:0] rdata
);

    fakeram7_64x28 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
