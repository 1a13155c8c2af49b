// Column count store on the 256x64 SRAM macro
module count_ram (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    fakeram_256x64 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
