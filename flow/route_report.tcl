# Slack, area shares and router markers of a built block, one mode and corner a session

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $::env(FLOW_CORNER)]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner_tag}_nldm_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DB)

# Constraints
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every gated register would go untimed and the port budgets would
# count from the ungated registers alone. A run-time copy of shift.sdc holds
# the scan flops' SE pins at 1 instead of the scan_en port.
set sdc constraints/$::env(FLOW_MODE).sdc
if {$::env(FLOW_MODE) eq "shift"} {
  set port_case {set_case_analysis 1 [get_ports scan_en]}
  set flop_case {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]}
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[string first $port_case $text] < 0} {
    error "route_report: $sdc no longer holds scan_en by '$port_case'"
  }
  set sdc $::env(FLOW_SDC_COPY)
  set file [open $sdc w]
  puts -nonewline $file [string map [list $port_case $flop_case] $text]
  close $file
}
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# Parasitics
# A routed block without a SPEF is extracted here with the platform's rules.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set parasitics "SPEF [file tail $::env(FLOW_SPEF)]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted in this session"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Area shares
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL $name]} {
      incr slvt_count
    }
    if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# Router markers
set markers "not given"
if {[info exists ::env(FLOW_DRC)] && $::env(FLOW_DRC) ne ""} {
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $::env(FLOW_DRC)]]]
}

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

puts "Block [file tail $::env(FLOW_DB)], $::env(FLOW_MODE) mode at $corner_tag, parasitics from $parasitics"
if {$::env(FLOW_MODE) eq "shift"} {
  puts "  scan_en held at the scan flops' SE pins, so that gated registers are timed"
}
puts [format "  %-28s %10.1f ps" "setup WNS" $setup_wns]
puts [format "  %-28s %10.1f ps" "setup TNS" $setup_tns]
puts [format "  %-28s %10.1f ps" "hold WNS" $hold_wns]
puts [format "  %-28s %10.1f ps" "hold TNS" $hold_tns]
puts [format "  %-28s %10s" "router markers" $markers]
puts [format "  %-28s %10.1f %%" "utilization" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "  %-28s %10.1f um2 (%d cells)" "standard cells" $cell_area $cell_count]
puts [format "  %-28s %10.1f %% (%d buffers)" "hold buffers, of cell area" [expr {100 * $hold_area / $cell_area}] $hold_count]
puts [format "  %-28s %10.1f %% (%d cells)" "SLVT, of cells" [expr {100.0 * $slvt_count / $cell_count}] $slvt_count]
puts ""

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

# Paths through an ECO's cells
if {[info exists ::env(FLOW_THROUGH)] && $::env(FLOW_THROUGH) ne ""} {
  set through [get_pins -of_objects [get_cells $::env(FLOW_THROUGH)] -filter "direction == output"]
  if {[llength $through] == 0} {
    error "route_report: no cell matches $::env(FLOW_THROUGH)"
  }
  puts "Paths through $::env(FLOW_THROUGH), [llength $through] cell outputs"
  report_checks -path_delay max -through $through -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay min -through $through -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay max -through $through
}
