// Kit cells for the clock muxes and clock gates, read in place of their RTL
module clock_mux (
  input  clk_func,
  input  clk_test,
  input  select,
  output clk_out
);
  wire select_n;

  // The select is inverted off the clock path, so each clock passes through
  // exactly one AO22 on its way to the tree.
  INVx2_ASAP7_75t_L u_select_inv (.A(select), .Y(select_n));
  AO22x2_ASAP7_75t_L u_mux (.A1(clk_test), .A2(select), .B1(clk_func), .B2(select_n), .Y(clk_out));
endmodule

module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  input  reset,
  output gated_clk
);
  // Reset opens the gate, so synchronous resets reach gated registers
  ICGx2_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable | reset), .SE(test_enable), .GCLK(gated_clk));
endmodule
