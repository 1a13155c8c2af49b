# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set slice [expr {($core_x1 - $core_x0) / 4}]
set middle [expr {($core_x0 + $core_x1) / 2}]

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

# Page-buffer buses south, each plane within its lane's slice, plane 0 west
foreach plane {0 1 2 3} {
  set west [expr {$core_x0 + $plane * $slice}]
  set_io_pin_constraint -pin_names [lindex $page $plane] \
    -region bottom:[format %.3f $west]-[format %.3f [expr {$west + $slice}]]
}

# Command port east
set_io_pin_constraint -pin_names $command -region right:*

# APB, status, scan and the core clock and reset north, the clock at the centre
set_io_pin_constraint -pin_names core_clk \
  -region top:[format %.3f [expr {$middle - 2}]]-[format %.3f [expr {$middle + 2}]]
set_io_pin_constraint -pin_names $north -region top:*
