# Gate on the placed database: constraints, macros and supplies
# Run as: FLOW_DB=3_place.odb FLOW_MODE=func openroad -no_init -exit scripts/place_gate.tcl
set failures 0

read_db $::env(FLOW_DB)
foreach corner {SS} {
  foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_LVT_${corner}_*.lib* \
                    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SLVT_${corner}_*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x28} {
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}

# Constraints of the mode
# Only func is gated here. In shift scan_en holds every ICG's SE at 1, and
# OpenSTA then passes no clock edge through the gate, so the gated registers
# read as unclocked although sign-off times them. signoff run --early judges
# shift in CI.
# An SDC name that matches nothing fails the gate, and so does an endpoint that
# neither a clock nor a set_max_delay constrains.
set mode $::env(FLOW_MODE)
set sdc constraints/$mode.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc $::env(FLOW_SDC)
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query gate_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [gate_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
sta::redirect_string_begin
set sourced [catch {source $sdc} message]
set messages [sta::redirect_string_end]
if {$sourced} {
  puts "FAIL  sdc $mode: $message"
  incr failures
} elseif {[regexp -all -line {^Warning: .*(match|not found)} $messages] > 0} {
  puts $messages
  puts "FAIL  sdc $mode: names that match nothing"
  incr failures
} else {
  puts "PASS  sdc $mode"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
set loose {}
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are*unconstrained endpoints*" $line]} {
    continue
  }
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $line]
  }
  if {[llength $pins] == 1} {
    sta::redirect_string_begin
    report_checks -to $pins -format end
    set bound [sta::redirect_string_end]
    if {[regexp {\(MET\)|\(VIOLATED\)} $bound]} {
      continue
    }
  }
  lappend loose $line
}
if {[llength $loose]} {
  puts [join $loose "\n"]
  puts "FAIL  check_setup $mode: [llength $loose] items"
  incr failures
} else {
  puts "PASS  check_setup $mode: every endpoint bounded, no unclocked register or loop"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![string match *PLACED* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "FAIL  macro [$inst getName] is not placed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL  macro [$inst getName] lies outside the core"
    incr illegal
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "FAIL  check_placement: $message"
  incr illegal
}
if {$illegal} {
  incr failures
} else {
  puts "PASS  macros and cells placed legally"
}

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL  supply $net: $message"
    incr failures
  } else {
    puts "PASS  supply $net reaches every instance"
  }
}

puts "place_gate: $failures failed"
if {$failures} {
  exit 1
}
