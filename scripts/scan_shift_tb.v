// Scan shift and capture bench for the gate netlist, driven by scan_shift.py
`timescale 1ns/1ps

module scan_shift_tb;

  reg          core_clk = 1'b0;
  reg          apb_clk = 1'b0;
  reg          scan_clk = 1'b0;
  reg          core_rst_n = 1'b1;
  reg          apb_presetn = 1'b1;
  reg          scan_mode = 1'b1;
  reg          scan_en = 1'b1;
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

  reg [15:0] pattern [0:65535];
  integer shift_cycles;
  integer unload_cycles;
  integer capture_reset;
  integer cycle;

  // One 10 ns scan_clk period, scan_out sampled before the rising edge
  task shift(input [15:0] data, input [8*8-1:0] phase, input integer index);
    begin
      scan_in = data;
      #5 $display("%0s %0d %b", phase, index, scan_out);
      scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("shift=%d", shift_cycles) || !$value$plusargs("unload=%d", unload_cycles)
        || !$value$plusargs("capture_reset=%d", capture_reset)) begin
      $display("ERROR missing +shift, +unload or +capture_reset");
      $finish;
    end
    $readmemb("pattern.mem", pattern, 0, shift_cycles - 1);

    // Load: both trees on scan_clk
    for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1)
      shift(pattern[cycle], "SHIFT", cycle);

    // Capture: one core_clk pulse in functional mode, every clock low around it
    #10 scan_en = 1'b0;
    #10 scan_mode = 1'b0;
    core_rst_n = capture_reset[0];
    #10 core_clk = 1'b1;
    #5 core_clk = 1'b0;
    #10 scan_mode = 1'b1;
    #10 scan_en = 1'b1;
    core_rst_n = 1'b1;

    // Unload
    for (cycle = 0; cycle < unload_cycles; cycle = cycle + 1)
      shift(16'd0, "UNLOAD", cycle);

    $display("DONE");
    $finish;
  end

endmodule
