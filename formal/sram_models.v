// Formal stand-ins for the three SRAM macros: the read register takes a free value, shared by both copies of a proof, on every enabled edge.
// The proof scripts tie read_value of both copies to one input of the harness after flatten, so the
// two copies read the same word whenever both load. A real macro (rtl/sram/) loads mem[addr_in] on
// the same enable, so every real read is one of these free reads as long as both copies' memories
// hold the same words and are read at the same address: p9_harness.sv asserts the microcode port's
// address and writes equal; in p101_harness.sv they follow from the asserted allocator registers,
// since the lanes differ in nothing else. Until an assertion fails, the stand-ins leave nothing out.
module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [31:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [31:0] wd_in;
    input             clk;
    input             ce_in;
    wire [31:0] read_value;
    always @(posedge clk)
        if (ce_in)
            rd_out <= read_value;
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [63:0] rd_out;
    input      [7:0]  addr_in;
    input             we_in;
    input      [63:0] wd_in;
    input             clk;
    input             ce_in;
    wire [63:0] read_value;
    always @(posedge clk)
        if (ce_in)
            rd_out <= read_value;
endmodule

module fakeram7_64x28 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output reg [27:0] rd_out;
    input      [5:0]  addr_in;
    input             we_in;
    input      [27:0] wd_in;
    input             clk;
    input             ce_in;
    wire [27:0] read_value;
    always @(posedge clk)
        if (ce_in)
            rd_out <= read_value;
endmodule
