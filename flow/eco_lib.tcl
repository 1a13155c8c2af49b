# Procedures shared by the ECO stages from release 1.2 on
# A stage sets ::eco_prefix (the prefix of its cell and net names) and
# ::eco_log (an open change list) before it calls them.

proc eco_note {text} {
  puts "$::eco_prefix: $text"
  puts $::eco_log $text
}

proc eco_error {text} {
  error "$::eco_prefix: $text"
}

# Start state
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

proc eco_record_start {} {
  global cells_before pins_before
  set block [ord::get_db_block]
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
}

proc changed_nets {} {
  global pins_before
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      lappend names $name
    }
  }
  return $names
}

# Registers by RTL name
# Register instances are named after the RTL register with Yosys's cell type
# appended, and the database escapes the brackets and the hierarchy inside
# a module.
proc eco_index_registers {} {
  global registers
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
      set name [string map {\\ {}} [$inst getName]]
      regsub {\$_[A-Z0-9_]+_$} $name {} name
      dict set registers $name $inst
    }
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    eco_error "no register $name"
  }
  return [dict get $registers $name]
}

# Every register is mapped to a flop with QN only, so its QN net carries the
# inverted value.
proc inverted {name} {
  set inst [register $name]
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$inst findITerm Q] ne "NULL" || [$pin getNet] eq "NULL"} {
    eco_error "$name ([[$inst getMaster] getName]) has no connected QN alone"
  }
  return [$pin getNet]
}

# Registers in the fan-in of a pin, through combinational cells
proc fanin_registers {iterm} {
  set found {}
  set seen {}
  set pending [list [$iterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend found [string map {\\ {}} $name]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [lsort $found]
}

# New cells
proc eco_master {cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    eco_error "no cell $cell"
  }
  return $master
}

proc input_pins {master} {
  return [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    $mterm getName
  }]]
}

proc output_pins {master} {
  return [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} continue
    $mterm getName
  }]]
}

# A cell whose output drives a new net, with its inputs on the nets given
# in the order of its input pin names
proc gate {name cell inputs} {
  global new_cells
  set block [ord::get_db_block]
  set master [eco_master $cell]
  set inst [odb::dbInst_create $block $master ${::eco_prefix}_$name]
  set pins [input_pins $master]
  if {[llength $pins] != [llength $inputs]} {
    eco_error "$cell has inputs $pins, given [llength $inputs] nets"
  }
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block ${::eco_prefix}_${name}_out]
  foreach pin [output_pins $master] {
    [$inst findITerm $pin] connect $output
  }
  lappend new_cells $inst
  return $output
}

# Free sites
# The free space of a row is the run of abutting fillers, as intervals
# {x0 x1 orient} by row.
proc eco_free_sites {} {
  global fillers intervals site_width row_height core_y0
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core_y0 [[$block getCoreArea] yMin]
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
  }
  set intervals {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x y
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    if {![dict exists $fillers $y]} {
      continue
    }
    set open ""
    foreach filler [lsort -integer -index 0 [dict get $fillers $y]] {
      lassign $filler x0 x1
      if {$x0 < $row_x || $x1 > $row_end} {
        continue
      }
      if {$open ne "" && [lindex $open 1] == $x0} {
        lset open 1 $x1
      } else {
        if {$open ne ""} {
          dict lappend intervals $y $open
        }
        set open [list $x0 $x1 [$row getOrient]]
      }
    }
    if {$open ne ""} {
      dict lappend intervals $y $open
    }
  }
}

# Mean place of the placed cells on a cell's nets
proc cell_target {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        set box [$cell getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    eco_error "[$inst getName] has no placed neighbour"
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# A cell goes into the free sites nearest a point, and only the fillers
# under it are removed. A wider width reserves room after the cell for
# another one that must abut it.
proc place_at {inst target_x target_y {width ""}} {
  global intervals fillers removed_fillers site_width row_height
  if {$width eq ""} {
    set width [[$inst getMaster] getWidth]
  }
  set best ""
  dict for {y spans} $intervals {
    set dy [expr {abs($y + $row_height / 2 - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set index 0
    foreach span $spans {
      lassign $span x0 x1 orient
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($target_x - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
        set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $y $index $x $orient]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    eco_error "no free sites for [$inst getName]"
  }
  lassign $best cost y index x orient
  set end [expr {$x + $width}]
  set kept {}
  foreach filler [dict get $fillers $y] {
    lassign $filler x0 x1 cell
    if {$x0 < $end && $x1 > $x} {
      lappend removed_fillers [$cell getName]
      odb::dbInst_destroy $cell
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $y $kept
  set spans [dict get $intervals $y]
  lassign [lindex $spans $index] x0 x1
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x $orient]
  }
  if {$x1 > $end} {
    lappend pieces [list $end $x1 $orient]
  }
  dict set intervals $y [lreplace $spans $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc place_cell {inst} {
  place_at $inst {*}[cell_target $inst]
}

proc eco_check_unmoved {} {
  global cells_before
  set moved_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lrange [dict get $cells_before $name] 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved_cells
    }
  }
  if {$moved_cells} {
    eco_error "$moved_cells start cells moved"
  }
}

# Nets with a wire on one of the given layers, or a via from one of them,
# that passes within margin of a new cell
proc eco_nets_near {cells layers margin skip} {
  global row_height core_y0 near_spans
  set block [ord::get_db_block]
  set near_spans {}
  foreach inst $cells {
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $core_y0) / $row_height}]
    dict lappend near_spans $row [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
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
        if {$layer in $layers} {
          if {[llength $previous]} {
            lassign $previous px py
            set hit [near_new [expr {min($px, $x)}] [expr {min($py, $y)}] [expr {max($px, $x)}] [expr {max($py, $y)}]]
          } else {
            set hit [near_new $x $y $x $y]
          }
        }
        set previous [list $x $y]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        if {[[$via getBottomLayer] getName] in $layers && [llength $previous]} {
          lassign $previous x y
          set hit [near_new $x $y $x $y]
        }
        set layer [[$decoder getLayer] getName]
      }
    }
    if {$hit} {
      dict set found [$net getName] $net
    }
  }
  return $found
}

proc near_new {x0 y0 x1 y1} {
  global near_spans core_y0 row_height
  set first [expr {max(0, ($y0 - $core_y0) / $row_height)}]
  set last [expr {($y1 - $core_y0) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    if {![dict exists $near_spans $row]} {
      continue
    }
    foreach span [dict get $near_spans $row] {
      if {$x1 >= [lindex $span 0] && $x0 <= [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}

# Incremental detailed route, with the marker count
proc eco_route {drc_report} {
  set route_start [clock seconds]
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1
  set count 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
  }
  eco_note "incremental route in [expr {([clock seconds] - $route_start) / 60}] min, $count markers"
  return $count
}
