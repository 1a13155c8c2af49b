# ECO round on the routed block: repair at SS and FF, then an incremental route of the nets around the changes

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
puts "eco: [dict size $touched] nets touched by repair"

# Nets around changed cells
# A new or moved cell lands under old wires and beside old pins. In a trial
# on run p6's database, rerouting only the nets that repair touched and those
# of neighbouring cells left 991 markers (shorts and end-of-line keep-outs on
# M2 and M3) that no iteration cleared, because the router keeps the old
# wires that cross a new cell. Every net with a wire on M1 to M3, or a via
# up to V3, over a changed cell or within two sites of it, and every net on
# the pins of a cell that close, is routed again.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y0 [[$block getCoreArea] yMin]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $core_y0) / $row_height}]
    dict lappend changed $row [list [expr {[$box xMin] - 2 * $site_width}] [expr {[$box xMax] + 2 * $site_width}]]
  }
}
proc near_changed {x0 y0 x1 y1} {
  upvar changed changed core_y0 core_y0 row_height row_height
  set first [expr {max(0, ($y0 - $core_y0) / $row_height)}]
  set last [expr {($y1 - $core_y0) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    if {![dict exists $changed $row]} {
      continue
    }
    foreach span [dict get $changed $row] {
      if {$x1 >= [lindex $span 0] && $x0 <= [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}
set low_layers {M1 M2 M3}
set crossing_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous {}
  set hit 0
  while {!$hit} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$layer in $low_layers} {
        if {[llength $previous]} {
          lassign $previous px py
          set hit [near_changed [expr {min($px, $x)}] [expr {min($py, $y)}] [expr {max($px, $x)}] [expr {max($py, $y)}]]
        } else {
          set hit [near_changed $x $y $x $y]
        }
      }
      set previous [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {[[$via getBottomLayer] getName] in $low_layers && [llength $previous]} {
        lassign $previous x y
        set hit [near_changed $x $y $x $y]
      }
      set layer [[$decoder getLayer] getName]
    }
  }
  if {$hit} {
    dict set touched [$net getName] $net
    incr crossing_nets
  }
}
puts "eco: $crossing_nets nets with wires near changed cells added"

set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict lappend rows [expr {([[$inst getBBox] yMin] - $core_y0) / $row_height}] $inst
  }
}
set neighbour_nets 0
dict for {row spans} $changed {
  if {![dict exists $rows $row]} {
    continue
  }
  foreach inst [dict get $rows $row] {
    set box [$inst getBBox]
    set close 0
    foreach span $spans {
      if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
        set close 1
        break
      }
    }
    if {!$close} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr neighbour_nets
      }
    }
  }
}
puts "eco: $neighbour_nets nets on the pins of neighbouring cells added"

# Scan-enable nets
# The incremental route of run p5 and each trial on run p6's database
# stopped on a scan flop's SE pin without access point (DRT-1231), on an SE
# net that repair had not touched, and that pin routed once its own net was
# routed again. The SE nets (141 in p6) are therefore routed again whole.
set enable_nets 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr enable_nets
  }
}
puts "eco: $enable_nets scan-enable nets added"

set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets to route again, $destroyed of them had wires"

# Routing
# The incremental route gets one try. In the trials on run p6's database and
# in run p7, every detailed_route after one that stopped on a pin without
# access point (DRT-1231), in the same session, ended with markers that no
# iteration cleared (991 and 501), the full route too, while one try in a
# fresh session routed clean. A route that stops or ends with markers
# therefore leaves the routing to flow/eco_full_route.tcl, which routes every
# signal net again in a session of its own, as in runs p5 and p6.
global_route -end_incremental
file mkdir $::env(ECO_RESULTS_DIR)
write_db $::env(ECO_RESULTS_DIR)/7_eco_unrouted.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc

set route_start [clock seconds]
set drc_report $::env(REPORTS_DIR)/7_eco_drc.rpt
file delete -force $drc_report
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1} message]
set minutes [expr {([clock seconds] - $route_start) / 60}]
if {$failed} {
  if {![string match *DRT-1231* $message]} {
    error "eco: detailed route stopped: $message"
  }
  set cause "stopped on a pin without access point"
} else {
  set count 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
  }
  set cause "ended with $count markers"
  if {$count == 0} {
    puts "eco: incremental route, [dict size $touched] signal nets routed again in $minutes min"

    # Fill and supplies
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
    exit
  }
}
set file [open $::env(ECO_RESULTS_DIR)/full_route w]
puts $file "incremental route of [dict size $touched] nets $cause after $minutes min"
close $file
puts "eco: incremental route of [dict size $touched] nets $cause after $minutes min, every signal net is routed again in a new session"
