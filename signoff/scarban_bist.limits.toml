# Scarban-BIST limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling on the synthesized size: twice the planned 48,000 instances
cells = 96000

[limits]
ir_drop_pct = 3

# M8 and M9 belong to the die grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Crossings and asynchronous inputs: one core_clk period
[timing]
max_delay_ns = 1.25

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Page-buffer buses: read data in, program data and strobes out
[[timing.port]]
name = ["pb*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.625]

# Array command port
[[timing.port]]
name = ["arr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# APB and status, on apb_clk
[[timing.port]]
name = ["apb_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan shift: every timed port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads outside the block
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SRAM power for the IR-drop analysis
[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 1.0, fakeram7_64x28 = 0.5 }

# Throughput: one page of 1,024 beats in 1,024 cycles
[[goal]]
figure = "bench_max_page_cycles"
max = 1024

# Last read beat to last map write
[[goal]]
figure = "bench_max_map_latency"
max = 9

# Outline frozen with the RTL: 56% utilization in 3:2, core 158.76 x 105.84 um, die 165.24 x 110.16 um
[[goal]]
figure = "die_area_um2"
max = 18203
