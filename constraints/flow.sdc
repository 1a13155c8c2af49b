# scarban_bist for the implementation flow (ps, fF)

# core_clk
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
# scan_clk shares both trees with the functional clocks behind the clock muxes,
# and the die never runs it together with them.
set_clock_groups -physically_exclusive -group {core_clk apb_clk} -group scan_clk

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
set core_io [at_mean_arrival core_clk]
set apb_io [at_mean_arrival apb_clk]
set scan_io [at_mean_arrival scan_clk]

# Page-buffer ports
set page_in [get_ports {pb*_rdata[*]}]
set page_out [get_ports {pb*_wdata[*] pb*_wen pb*_ren}]
set_input_delay {*}$core_io -max 680 $page_in
set_input_delay {*}$core_io -min 0 $page_in
set_output_delay {*}$core_io -max 625 $page_out
set_output_delay {*}$core_io -min 0 $page_out

# Array command port
set command_in [get_ports {arr_ack arr_fail[*]}]
set command_out [get_ports {arr_req arr_op[*] arr_plane[*] arr_block[*] arr_wl[*]}]
set_input_delay {*}$core_io -max 500 $command_in
set_input_delay {*}$core_io -min 0 $command_in
set_output_delay {*}$core_io -max 500 $command_out
set_output_delay {*}$core_io -min 0 $command_out

# APB and status pins
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr sts_busy sts_done sts_fail sts_irq}]
set_input_delay {*}$apb_io -max 4500 $apb_in
set_input_delay {*}$apb_io -min 0 $apb_in
set_output_delay {*}$apb_io -max 4500 $apb_out
set_output_delay {*}$apb_io -min 0 $apb_out

# Shift budgets
# scan_mode and scan_en get no case analysis here, so the flow times and repairs
# the shift paths together with the functional ones.
set scan_data_in [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set_input_delay {*}$scan_io -max 2500 $scan_data_in
set_input_delay {*}$scan_io -min 0 $scan_data_in
set_output_delay {*}$scan_io -max 2500 $scan_data_out
set_output_delay {*}$scan_io -min 0 $scan_data_out
foreach ports [list $page_in $command_in $apb_in] {
  set_input_delay {*}$scan_io -max 2500 $ports -add_delay
  set_input_delay {*}$scan_io -min 0 $ports -add_delay
}
foreach ports [list $page_out $command_out $apb_out] {
  set_output_delay {*}$scan_io -max 2500 $ports -add_delay
  set_output_delay {*}$scan_io -min 0 $ports -add_delay
}

# Scan flop data pins
# As in shift.sdc, D has no effect while a scan flop shifts, so the hold check
# from a register launched by scan_clk, the clock that shifts, is dropped.
# The flow reads this file before the scan swap too, when there are no scan
# flops yet.
set scan_data [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
    -filter "lib_pin_name == D"]
if {[llength $scan_data]} {
  set register_outputs [get_pins -of_objects [all_registers] -filter "direction == output"]
  set_false_path -hold -from [get_clocks scan_clk] -through $register_outputs -to $scan_data
}

# Resets
# Both resets are asynchronous and enter two-flop synchronizers, so they get a
# one-period bound from the pin instead of a clocked budget, and no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# Crossings between core_clk and apb_clk
# The clocks are asynchronous. Every crossing enters a two-flop synchronizer or
# carries data held stable under a synchronized request and acknowledge, so each
# path is bounded to one core_clk period and its hold check is dropped.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
