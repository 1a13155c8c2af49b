# SRAM placement by data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set slice [expr {($core_x1 - $core_x0) / 4}]

# Macros by role
set sram {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_lane([0-3])/u_(count|map)/u_macro$} $name -> plane role]} {
    dict set sram $role$plane $inst
  } elseif {$name eq "u_ucode/u_macro"} {
    dict set sram ucode $inst
  } else {
    error "macros: no place planned for $name"
  }
}
foreach role {count0 count1 count2 count3 map0 map1 map2 map3 ucode} {
  if {![dict exists $sram $role]} {
    error "macros: the $role SRAM is missing"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Callers keep y on the 48 nm M4 track grid, so that every SRAM pin lies on a
# track, and x on the site grid unless the macro is flush with an edge.
proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "  %-24s %-4s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

proc on_grid {value origin step} {
  return [expr {$origin + $step * round(($value - $origin) / $step)}]
}

# Lane SRAMs
# The count SRAM sits in the middle band of its lane's slice, pins toward the
# lane's logic. Lanes 0 and 1 are mirrored (pins east) at the west end of their
# slices, lanes 2 and 3 face west at the east end, so lanes 0 and 3 lie flush
# with the core's side edges and the centre stays free for the microcode SRAM.
# The map SRAM sits on top of its count SRAM, aligned on the side away from
# the pins, one M4 pitch (48 nm) above it. Its rd_out[0] pin lies 48 nm above
# its own bottom edge, and with the two SRAMs abutted the M4 wire that leaves
# it broke the spacing to the count SRAM (4 markers in run p2). Flipping the
# map upside down left the router unable to reach its pins (run p3). With
# the 48 nm gap, a trial route of the p2 netlist ended with no marker.
set south_band 34.56
lassign [macro_size [dict get $sram count0]] count_width count_height
lassign [macro_size [dict get $sram map0]] map_width map_height
set count_y [expr {$core_y0 + $south_band}]
set map_y [expr {$count_y + $count_height + 0.048}]
puts "Macro placement"
foreach plane {0 1 2 3} {
  if {$plane < 2} {
    set orient MY
    set count_x [expr {$core_x0 + $plane * $slice}]
    set map_x $count_x
  } else {
    set orient R0
    set count_x [expr {$core_x0 + ($plane + 1) * $slice - $count_width}]
    set map_x [expr {$count_x + $count_width - $map_width}]
  }
  if {$plane == 1 || $plane == 2} {
    set shift [expr {[on_grid $count_x $core_x0 0.054] - $count_x}]
    set count_x [expr {$count_x + $shift}]
    set map_x [expr {$map_x + $shift}]
  }
  place_sram [dict get $sram count$plane] $count_x $count_y $orient
  place_sram [dict get $sram map$plane] $map_x $map_y $orient
}

# Microcode SRAM
# Flush with the north edge on the line between lanes 1 and 2, pins west
# toward the sequencer.
lassign [macro_size [dict get $sram ucode]] ucode_width ucode_height
set ucode_x [on_grid [expr {$core_x0 + 2 * $slice - $ucode_width / 2}] $core_x0 0.054]
place_sram [dict get $sram ucode] $ucode_x [expr {$core_y1 - $ucode_height}] R0
