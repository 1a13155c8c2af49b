// Kit cells for the release number, read in place of rtl/rev_ties.v by synthesis
module rev_ties #(
  parameter [15:0] VALUE = 16'h0000
) (
  output [15:0] value
);
  // Each bit's tie cell has one of the other value beside it, kept with an
  // open output, so that a change of metal layers alone can flip the bit.
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : tie
      if (VALUE[bit_index]) begin : one
        (* keep *) TIEHIx1_ASAP7_75t_L u_tie (.H(value[bit_index]));
        (* keep *) TIELOx1_ASAP7_75t_L u_other (.L());
      end else begin : zero
        (* keep *) TIELOx1_ASAP7_75t_L u_tie (.L(value[bit_index]));
        (* keep *) TIEHIx1_ASAP7_75t_L u_other (.H());
      end
    end
  endgenerate
endmodule
