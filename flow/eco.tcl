# ECO round on the routed block: repair at SS and FF, then routing again from incremental guides

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints
# The port budgets take their reference pins from the routed tree, as at
# sign-off, so the project's SDC is read afresh instead of 6_final.sdc.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics
# The platform has one set of extraction rules, so the same SPEF serves both
# corners.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

puts "eco: slack before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Routing state
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Pins of every net and place of every cell, to find what repair touched
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair: design rules, setup, hold
# With extracted wires two pins came out 0.2 ps over the FF slew limit
# (320 ps) at sign-off in run p4, after a round with 5% to spare: the flow
# reads those pins at least 5% lower than sign-off does. Slew is therefore
# repaired with 10% to spare, load with 5%.
repair_design -slew_margin 10 -cap_margin 5 -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalization
# Cells that repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# A net is rerouted when its pins changed, when it is new, or when one of its
# cells was resized or moved.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed of them still had wires"

# Every signal net
# The routed database keeps pin access only for what the router last saw,
# and an incremental route stops on the first pin it meets without an access
# point (DRT-1231), on nets that repair left alone: first at SRAM pins (run
# p4, where every net on an SRAM pin was routed again for that reason), then
# at the SE pin of a scan flop beside new hold buffers (run p5, with the
# SRAM nets already cleared). Every signal net is therefore routed again
# from the incremental global route's guides, which gives every pin access
# first.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted more signal nets removed, every signal net is routed again"

# Routing
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

file mkdir $::env(ECO_RESULTS_DIR)
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
