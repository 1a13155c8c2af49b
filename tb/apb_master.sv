// APB4 requester
module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int wait_limit;
  int transfers;
  int timeouts;
  // Core edge count at the setup phase and at completion of the last transfer
  realtime setup_time;
  realtime done_time;
  bit [31:0] noise_state;

  initial begin
    psel        = 0;
    penable     = 0;
    pwrite      = 0;
    paddr       = '0;
    pwdata      = '0;
    pstrb       = '0;
    pprot       = '0;
    wait_limit  = 400;
    transfers   = 0;
    timeouts    = 0;
    setup_time  = 0;
    done_time   = 0;
    noise_state = 32'hA5A5_0F0F;
  end

  function automatic bit [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // One transfer from its setup phase to completion. It is abandoned (aborted = 1)
  // when presetn is low at a rising edge, as a requester in reset would do.
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                          input bit [3:0] strobe, output bit [31:0] read_data, output bit error,
                          output bit aborted, output int waits);
    read_data = '0;
    error     = 0;
    aborted   = 0;
    waits     = 0;

    @(negedge pclk);
    psel    <= 1;
    penable <= 0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= write ? data : noise();
    pstrb   <= write ? strobe : 4'b0000;
    pprot   <= 3'(noise());
    setup_time = $realtime;

    @(negedge pclk);
    penable <= 1;

    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error     = pslverr;
        break;
      end
      waits++;
      if (waits == wait_limit) begin
        timeouts++;
        $display("BENCH FAIL APB transfer to %03h never completed", address);
        aborted = 1;
        break;
      end
    end
    done_time = $realtime;
    transfers++;

    @(negedge pclk);
    psel    <= 0;
    penable <= 0;
  endtask

endmodule
