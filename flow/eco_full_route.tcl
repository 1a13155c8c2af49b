# ECO round, full route: every signal net routed again from the incremental guides

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(ECO_RESULTS_DIR)/7_eco_unrouted.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}

set route_start [clock seconds]
set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
puts "eco: full route, $rerouted signal nets routed again in [expr {([clock seconds] - $route_start) / 60}] min"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
