// Page buffer and array of one plane, with its column faults
module page_buffer #(
  parameter int PLANE = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ren,
  input  logic         wen,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         command_done,
  input  logic [1:0]   command_op,
  input  logic [3:0]   command_plane,
  input  logic [11:0]  command_block,
  input  logic [9:0]   command_wl
);

  localparam int BEATS = 1024;

  typedef struct {
    bit [3:0]  kind;
    bit        every_block;
    bit        every_column;
    bit [11:0] block;
    bit [11:0] column;
    bit [31:0] mask;
  } fault_t;

  logic [127:0] buffer [BEATS];
  logic [127:0] cells [bit [31:0]];
  int           page_generation  [bit [21:0]];
  int           block_generation [bit [11:0]];
  fault_t       faults [$];

  int     pointer;
  bit     read_due;
  int     read_index;
  int     stream_length;
  bit     stream_read;
  longint edge_count;
  longint last_strobe;
  bit [31:0] noise_state;

  int errors;

  initial begin
    pointer       = 0;
    read_due      = 0;
    read_index    = 0;
    stream_length = 0;
    stream_read   = 0;
    edge_count    = 0;
    last_strobe   = 0;
    errors        = 0;
    noise_state   = 32'h2545_F491 ^ (32'(PLANE) << 8);
    rdata         = '0;
    foreach (buffer[b]) buffer[b] = '1;
  end

  function automatic bit [127:0] noise();
    bit [127:0] value;
    for (int i = 0; i < 4; i++) begin
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      value[32*i +: 32] = noise_state;
    end
    return value;
  endfunction

  function automatic void seed_noise(int seed);
    noise_state = 32'h2545_F491 ^ (32'(PLANE) << 8) ^ (32'(seed) * 32'h9E37_79B9);
    if (noise_state == 0) noise_state = 1;
  endfunction

  function automatic void report(string message);
    errors++;
    $display("BENCH FAIL page buffer %0d: %s", PLANE, message);
  endfunction

  // Fault list
  function automatic void clear_faults();
    faults.delete();
  endfunction

  function automatic void add_fault(bit [3:0] kind, bit every_block, bit every_column,
                                    bit [11:0] block, bit [11:0] column, bit [31:0] mask);
    fault_t f;
    f.kind         = kind;
    f.every_block  = every_block;
    f.every_column = every_column;
    f.block        = block;
    f.column       = column;
    f.mask         = mask;
    faults.push_back(f);
  endfunction

  // A fault file holds one 72-bit entry a line, {kind, plane, flags, block, 4'b0, column, mask}
  // in hex. Kind 1 holds the mask bits at 0, kind 2 at 1 and kind 3 inverts them. Flag bit 0
  // applies the fault in every block and flag bit 1 in every column.
  function automatic void load_faults(string file);
    logic [71:0] entries [256];
    foreach (entries[i]) entries[i] = '0;
    $readmemh(file, entries);
    foreach (entries[i]) begin
      if (entries[i][71:68] == 0) continue;
      if (entries[i][67:64] != 4'(PLANE)) continue;
      add_fault(entries[i][71:68], entries[i][60], entries[i][61], entries[i][59:48],
                entries[i][43:32], entries[i][31:0]);
    end
  endfunction

  function automatic bit [31:0] apply(bit [31:0] word, fault_t f);
    case (f.kind)
      4'd1: return word & ~f.mask;
      4'd2: return word | f.mask;
      4'd3: return word ^ f.mask;
      default: return word;
    endcase
  endfunction

  // Array side
  function automatic bit page_programmed(bit [11:0] block, bit [9:0] wl);
    if (!page_generation.exists({block, wl})) return 0;
    if (!block_generation.exists(block)) return page_generation[{block, wl}] == 0;
    return page_generation[{block, wl}] == block_generation[block];
  endfunction

  function automatic void array_program(bit [11:0] block, bit [9:0] wl);
    for (int b = 0; b < BEATS; b++) cells[{block, wl, 10'(b)}] = buffer[b];
    page_generation[{block, wl}] = block_generation.exists(block) ? block_generation[block] : 0;
  endfunction

  function automatic void array_erase(bit [11:0] block);
    block_generation[block] = (block_generation.exists(block) ? block_generation[block] : 0) + 1;
  endfunction

  function automatic void array_read(bit [11:0] block, bit [9:0] wl);
    bit erased;
    int beat, word;
    erased = !page_programmed(block, wl);
    for (int b = 0; b < BEATS; b++) buffer[b] = erased ? '1 : cells[{block, wl, 10'(b)}];
    foreach (faults[k]) begin
      if (!faults[k].every_block && faults[k].block != block) continue;
      if (faults[k].every_column) begin
        for (int c = 0; c < 4 * BEATS; c++)
          buffer[c / 4][32*(c % 4) +: 32] = apply(buffer[c / 4][32*(c % 4) +: 32], faults[k]);
      end else begin
        beat = int'(faults[k].column) / 4;
        word = int'(faults[k].column) % 4;
        buffer[beat][32*word +: 32] = apply(buffer[beat][32*word +: 32], faults[k]);
      end
    end
  endfunction

  // Streams, seen at the falling edge after the launching edge
  always @(negedge core_clk) begin
    edge_count++;

    if (!core_rst_n) begin
      pointer       = 0;
      read_due      = 0;
      stream_length = 0;
      rdata        <= noise();
    end else begin
      rdata <= read_due ? buffer[read_index] : noise();
      read_due = 0;

      if (ren && wen) report("ren and wen high together");

      if (ren || wen) begin
        if (stream_length == 0) begin
          stream_read = ren;
        end else if (last_strobe != edge_count - 1 || stream_read != ren) begin
          report($sformatf("stream broken after %0d strobes", stream_length));
        end
        last_strobe = edge_count;
        stream_length++;
        if (wen) buffer[pointer] = wdata;
        if (ren) begin
          read_due   = 1;
          read_index = pointer;
        end
        pointer = (pointer + 1) % BEATS;
        if (stream_length == BEATS) stream_length = 0;
      end else if (stream_length != 0) begin
        report($sformatf("stream of %0d strobes", stream_length));
        stream_length = 0;
      end
    end

    if (command_done && command_plane[PLANE]) begin
      case (command_op)
        2'd0: array_read(command_block, command_wl);
        2'd1: array_program(command_block, command_wl);
        2'd2: array_erase(command_block);
        default: ;
      endcase
    end
  end

endmodule
