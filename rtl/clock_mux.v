// Functional or tester clock onto one tree
module clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select,
    output wire clk_out
);

    assign clk_out = select ? clk_test : clk_func;

endmodule
