# scarban_bist scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Mode pins
# Shift mode holds scan_mode high, so both clock muxes pass scan_clk to their trees.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds scan_en high, so every scan flop captures SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set scan_io [at_mean_arrival scan_clk]

# Data pins
set shift_in [get_ports {pb*_rdata[*] arr_ack arr_fail[*] apb_psel apb_penable apb_pwrite
    apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[*]}]
set shift_out [get_ports {pb*_wdata[*] pb*_wen pb*_ren arr_req arr_op[*] arr_plane[*]
    arr_block[*] arr_wl[*] apb_prdata[*] apb_pready apb_pslverr sts_busy sts_done sts_fail
    sts_irq scan_out[*]}]
set_input_delay {*}$scan_io -max 2500 $shift_in
set_input_delay {*}$scan_io -min 0 $shift_in
set_output_delay {*}$scan_io -max 2500 $shift_out
set_output_delay {*}$scan_io -min 0 $shift_out

# Scan flop data pins
# With scan_en high every scan flop loads SI and its D pin has no effect, which
# make scan-flop-proof shows on the cell's Liberty function. The cells' hold
# arc on D carries no SE condition, so the timer would still check it, and the
# checks from registers are dropped. Paths from ports keep theirs.
set scan_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
    -filter "lib_pin_name == D"]
set_false_path -hold -from [all_registers] -to $scan_data

# Resets
# In shift each reset pin reaches only the D pin of its synchronizer's first
# stage, which takes its scan input while scan_en is high, so a reset acts once
# shift ends. The pins are asynchronous to scan_clk, so they keep the
# functional one-period bound and no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
