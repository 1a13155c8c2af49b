// Reset bench for the gate netlist from an all-X start
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF = 0.625;
  localparam real APB_HALF = 5.0;
  localparam real RESET_NS = 40.0;
  localparam real END_NS = 1000.0;

  reg          core_clk = 1'b0;
  reg          apb_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          apb_presetn = 1'b0;

  reg          scan_clk = 1'b0, scan_mode = 1'b0, scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;
  reg          apb_psel = 1'b0, apb_penable = 1'b0, apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  reg  [3:0]   apb_pstrb = 4'd0;
  reg  [2:0]   apb_pprot = 3'd0;
  wire [31:0]  apb_prdata;
  wire         apb_pready, apb_pslverr;
  wire         sts_busy, sts_done, sts_fail, sts_irq;
  wire         arr_req;
  wire [1:0]   arr_op;
  wire [3:0]   arr_plane;
  wire [11:0]  arr_block;
  wire [9:0]   arr_wl;
  reg          arr_ack = 1'b0;
  reg  [3:0]   arr_fail = 4'd0;
  reg  [127:0] pb0_rdata = 128'd0, pb1_rdata = 128'd0, pb2_rdata = 128'd0, pb3_rdata = 128'd0;
  wire [127:0] pb0_wdata, pb1_wdata, pb2_wdata, pb3_wdata;
  wire         pb0_ren, pb1_ren, pb2_ren, pb3_ren;
  wire         pb0_wen, pb1_wen, pb2_wen, pb3_wen;

  scarban_bist dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF) apb_clk = ~apb_clk;

  wire [3:0] pb_ren = {pb3_ren, pb2_ren, pb1_ren, pb0_ren};
  wire [3:0] pb_wen = {pb3_wen, pb2_wen, pb1_wen, pb0_wen};
  wire [3:0] status = {sts_busy, sts_done, sts_fail, sts_irq};
  wire [16:0] control = {arr_req, arr_op, pb_ren, pb_wen, apb_pready, apb_pslverr, status};

  integer samples = 0;
  integer unknown_samples = 0;
  reg [15:0] scan_out_unknown = 16'd0;
  integer chain;

  // Both resets for exactly the minimum length, released together
  initial begin
    #(CORE_HALF / 2) $display("four_state: control outputs at %0.3f ns %b", $realtime, control);
    #(RESET_NS - CORE_HALF / 2);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
  end

  // Mid-cycle samples from the release on. scan_out is only recorded, because
  // in functional mode it shows datapath flops that no reset clears.
  always @(negedge core_clk) begin
    if ($realtime > RESET_NS) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        unknown_samples = unknown_samples + 1;
        if (unknown_samples <= 5)
          $display("FAIL  %0.3f ns: arr_req %b arr_op %b pb_ren %b pb_wen %b pready %b pslverr %b busy/done/fail/irq %b",
                   $realtime, arr_req, arr_op, pb_ren, pb_wen, apb_pready, apb_pslverr, status);
      end
      for (chain = 0; chain < 16; chain = chain + 1)
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
          scan_out_unknown[chain] = 1'b1;
    end
  end

  initial begin
    #(END_NS);
    $display("four_state: %0d samples from %0.1f to %0.1f ns, %0d with an X or Z control output",
             samples, RESET_NS, END_NS, unknown_samples);
    $display("four_state: scan_out bits seen X (allowed in functional mode): %b", scan_out_unknown);
    $display("four_state: data outputs now apb_prdata %h arr_plane %h arr_block %h arr_wl %h pb0_wdata %h",
             apb_prdata, arr_plane, arr_block, arr_wl, pb0_wdata);
    $display("FIGURE four_state_unknown_samples %0d", unknown_samples);
    if (unknown_samples == 0 && samples > 0)
      $display("PASS  four_state: no control output X or Z after the reset release");
    $finish;
  end

endmodule
