# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set slice [expr {($core_x1 - $core_x0) / 4}]

set page {{} {} {} {}}
set command {}
set north {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^pb([0-3])_} $name -> plane]} {
    lset page $plane [concat [lindex $page $plane] [list $name]]
  } elseif {[string match arr_* $name]} {
    lappend command $name
  } elseif {[regexp {^(apb_|scan_|sts_|core_rst_n$)} $name]} {
    lappend north $name
  } elseif {$name ne "core_clk"} {
    error "pins: no side planned for $name"
  }
}

# Edges beside flush SRAMs
# A pin level with an SRAM that lies flush with the core edge has to climb
# over the SRAM or go round it (runs p5 and p6: the command port beside lane
# 3's stack, core_clk and two scan pins above the microcode SRAM). Each such
# stretch of edge, widened by 1 um, is kept free of pins.
set clearance 1.0
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set name [string map {\\ {}} [$inst getName]]
  dict set sram $name [list $x0 $y0 $x1 $y1]
  foreach {edge flush from to} [list \
      left [expr {$x0 - $core_x0}] $y0 $y1 right [expr {$core_x1 - $x1}] $y0 $y1 \
      bottom [expr {$y0 - $core_y0}] $x0 $x1 top [expr {$core_y1 - $y1}] $x0 $x1] {
    if {$flush < 0.01} {
      lappend excluded -exclude [format %s:%.3f-%.3f $edge [expr {$from - $clearance}] [expr {$to + $clearance}]]
    }
  }
}
set ::env(PLACE_PINS_ARGS) [concat [expr {[info exists ::env(PLACE_PINS_ARGS)] ? $::env(PLACE_PINS_ARGS) : ""}] $excluded]
puts "pins: $excluded"

# Page-buffer buses south, each plane within its lane's slice, plane 0 west
foreach plane {0 1 2 3} {
  set west [expr {$core_x0 + $plane * $slice}]
  set_io_pin_constraint -pin_names [lindex $page $plane] \
    -region bottom:[format %.3f $west]-[format %.3f [expr {$west + $slice}]]
}

# Command port east, below lane 3's SRAM stack
# The sequencer that drives and samples the port sits level with the foot of
# the stack, so the stretch of edge below the count SRAM is the nearest one
# clear of it.
set lane3 [dict get $sram u_lane3/u_count/u_macro]
set_io_pin_constraint -pin_names $command \
  -region right:[format %.3f $core_y0]-[format %.3f [expr {[lindex $lane3 1] - $clearance}]]

# APB, status, scan and the core reset north
# core_clk enters just east of the microcode SRAM, on the side of the core
# clock mux.
set ucode [dict get $sram u_ucode/u_macro]
set clock_x [expr {[lindex $ucode 2] + $clearance}]
set_io_pin_constraint -pin_names core_clk \
  -region top:[format %.3f $clock_x]-[format %.3f [expr {$clock_x + 4}]]
set_io_pin_constraint -pin_names $north -region top:*
