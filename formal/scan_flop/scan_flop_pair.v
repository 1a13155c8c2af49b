// Two scan flops on one SI and clock, with free D pins of their own
module scan_flop_pair (
    input  wire clk,
    input  wire scan_en,
    input  wire si,
    input  wire d_a,
    input  wire d_b,
    output wire same
);

    wire qn_a;
    wire qn_b;

    `CELL flop_a (.QN(qn_a), .D(d_a), .SE(scan_en), .SI(si), .CLK(clk));
    `CELL flop_b (.QN(qn_b), .D(d_b), .SE(scan_en), .SI(si), .CLK(clk));

    assign same = (qn_a == qn_b);

endmodule
