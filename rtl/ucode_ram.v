// Microcode store on the 256x32 SRAM macro
module ucode_ram (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata
);

    fakeram7_256x32 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
