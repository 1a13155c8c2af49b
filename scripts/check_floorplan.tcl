# Floorplan and scan targets of the placed scarban_bist

set failures 0

proc report {item passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s  %-14s  %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc rect {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_of {object} {
  return [rect [$object getBBox]]
}

# Settings of the flow
proc flow_setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "flow/config.mk sets no $name"
  }
  return [dict get $settings $name]
}

proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

# Database, from an odb or a DEF
proc read_layout {path} {
  if {![file exists $path]} {
    error "no layout at $path"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }
  set lef $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x28} {
    read_lef $lef/$macro.lef
  }
  read_def $path
}

# Utilization
# The floorplan sizes the core for 56% (cells and SRAMs over the core) in 2.16 um
# steps of height, which moves it by up to 2 points. Taps, port buffers and
# repair add a few more by placement, so anything from 50% to 62% is on target,
# and a figure outside that comes from a core sized for another netlist.
proc check_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  lassign [rect [$block getCoreArea]] x0 y0 x1 y1
  set core [expr {($x1 - $x0) * ($y1 - $y0)}]
  set percent [expr {100 * ($cells + $macros) / $core}]
  set target [flow_setting CORE_UTILIZATION]
  report utilization [expr {$percent >= $target - 6 && $percent <= $target + 6}] \
    [format "%.1f%% (%.0f um2 of cells, %.0f um2 of SRAM, %.0f um2 of core), band %d to %d%%" \
      $percent $cells $macros $core [expr {$target - 6}] [expr {$target + 6}]]
}

# Outline 3:2, long side south
proc check_outline {} {
  set block [ord::get_db_block]
  set aspect [flow_setting CORE_ASPECT_RATIO]
  set passed 1
  set detail {}
  foreach {what box} [list core [rect [$block getCoreArea]] die [rect [$block getDieArea]]] {
    lassign $box x0 y0 x1 y1
    set ratio [expr {($y1 - $y0) / ($x1 - $x0)}]
    if {abs($ratio / $aspect - 1) > 0.01} {
      set passed 0
    }
    lappend detail [format "%s %.2f x %.2f um (height/width %.4f)" $what [expr {$x1 - $x0}] [expr {$y1 - $y0}] $ratio]
  }
  report outline $passed "[join $detail {, }], target $aspect within 1%"
}

# Macro keep-outs
# Each SRAM abuts another, lies flush with a core edge, or keeps 15 um from
# both, because rows shorter than that beside a macro get no tap. Two SRAMs
# closer than one row height (0.27 um) count as abutted, since no row fits
# between them: the map SRAMs stand one M4 pitch above their count SRAMs.
proc gaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($bx0 - $ax1, $ax0 - $bx1)}] [expr {max($by0 - $ay1, $ay0 - $by1)}]]
}

proc check_keep_out {} {
  set block [ord::get_db_block]
  set tolerance 0.001
  set row 0.27
  set clearance 15.0
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    report keep-out 0 "no macros in the layout"
    return
  }
  set faults {}
  lassign [rect [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    foreach {edge gap} [list west [expr {$x0 - $core_x0}] south [expr {$y0 - $core_y0}] \
        east [expr {$core_x1 - $x1}] north [expr {$core_y1 - $y1}]] {
      if {$gap < -$tolerance || ($gap > $tolerance && $gap < $clearance)} {
        lappend faults [format "%s %.2f um from the %s edge" [plain_name $macro] $gap $edge]
      }
    }
  }
  foreach macro $macros {
    foreach other $macros {
      if {[$other getId] <= [$macro getId]} {
        continue
      }
      lassign [gaps [box_of $macro] [box_of $other]] dx dy
      set abut [expr {($dx > -$tolerance && $dx < $row && $dy < 0) || ($dy > -$tolerance && $dy < $row && $dx < 0)}]
      if {!$abut && max($dx, $dy) < $clearance} {
        lappend faults [format "%s and %s %.2f um apart" [plain_name $macro] [plain_name $other] [expr {max($dx, $dy)}]]
      }
    }
  }
  if {[llength $faults]} {
    report keep-out 0 [join $faults {; }]
  } else {
    report keep-out 1 "[llength $macros] SRAMs abut (within one row), lie flush or keep 15 um"
  }
}

# Macro orientation
# The SRAM pins lie on the master's west edge, so R0 and MX face west and MY
# and R180 face east. Each lane's SRAMs must face the centroid of its logic.
proc check_orientation {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp {^u_lane([0-3])/} [plain_name $inst] -> plane] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      dict lappend logic $plane [microns $x]
    }
  }
  set faults {}
  set checked 0
  foreach plane {0 1 2 3} {
    if {![info exists logic] || ![dict exists $logic $plane]} {
      lappend faults "lane $plane has no placed logic"
      continue
    }
    set xs [dict get $logic $plane]
    set centroid [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    foreach role {count map} {
      set name "u_lane$plane/u_$role/u_macro"
      set macro NULL
      foreach inst [$block getInsts] {
        if {[plain_name $inst] eq $name} {
          set macro $inst
        }
      }
      if {$macro eq "NULL"} {
        lappend faults "$name is missing"
        continue
      }
      set orient [$macro getOrient]
      set facing [expr {$orient in {R0 MX} ? "west" : ($orient in {MY R180} ? "east" : "")}]
      lassign [box_of $macro] x0 y0 x1 y1
      set side [expr {$centroid < ($x0 + $x1) / 2 ? "west" : "east"}]
      if {$facing ne $side} {
        lappend faults [format "%s (%s) faces %s, its lane's logic lies %s (x %.1f um)" $name $orient \
          [expr {$facing eq "" ? "north or south" : $facing}] $side $centroid]
      }
      incr checked
    }
  }
  if {[llength $faults]} {
    report orientation 0 [join $faults {; }]
  } else {
    report orientation 1 "$checked lane SRAMs face their lane's logic"
  }
}

# Pin sides
# No pin may lie level with an SRAM flush with its edge, within 1 um of its
# ends, because its net would have to climb over the SRAM or go round it.
# The command port lies below lane 3's stack, nearest the sequencer, and
# core_clk within 5 um east of the microcode SRAM, beside the core clock mux.
proc check_pins {} {
  set block [ord::get_db_block]
  lassign [rect [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  lassign [rect [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set slice [expr {($core_x1 - $core_x0) / 4}]
  set clearance 0.95
  set flush {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    dict set sram [plain_name $inst] [list $x0 $y0 $x1 $y1]
    foreach {side gap from to} [list west [expr {$x0 - $core_x0}] $y0 $y1 east [expr {$core_x1 - $x1}] $y0 $y1 \
        south [expr {$y0 - $core_y0}] $x0 $x1 north [expr {$core_y1 - $y1}] $x0 $x1] {
      if {$gap < 0.01} {
        lappend flush [list $side $from $to [plain_name $inst]]
      }
    }
  }
  foreach role {u_lane3/u_count/u_macro u_ucode/u_macro} {
    if {![info exists sram] || ![dict exists $sram $role]} {
      report pins 0 "$role is missing"
      return
    }
  }
  set faults {}
  set count 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
      lappend faults "$name has no pin"
      continue
    }
    lassign [box_of [lindex $pins 0]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set side [expr {$y0 <= $die_y0 + 0.001 ? "south" : ($y1 >= $die_y1 - 0.001 ? "north" : \
      ($x1 >= $die_x1 - 0.001 ? "east" : ($x0 <= $die_x0 + 0.001 ? "west" : "inside")))}]
    foreach stretch $flush {
      lassign $stretch flush_side from to macro
      set along [expr {$side in {east west} ? $y : $x}]
      if {$side eq $flush_side && $along > $from - $clearance && $along < $to + $clearance} {
        lappend faults [format "%s on the %s side at %.2f, level with %s" $name $side $along $macro]
      }
    }
    if {[regexp {^pb([0-3])_} $name -> plane]} {
      set west [expr {$core_x0 + $plane * $slice}]
      if {$side ne "south" || $x < $west || $x > $west + $slice} {
        lappend faults [format "%s on the %s side at x %.2f, outside plane %d's slice" $name $side $x $plane]
      }
    } elseif {[string match arr_* $name]} {
      set foot [lindex [dict get $sram u_lane3/u_count/u_macro] 1]
      if {$side ne "east" || $y > $foot} {
        lappend faults [format "%s on the %s side at y %.2f, not east below lane 3's SRAMs" $name $side $y]
      }
    } elseif {$side ne "north"} {
      lappend faults "$name on the $side side"
    } elseif {$name eq "core_clk"} {
      set offset [expr {$x - [lindex [dict get $sram u_ucode/u_macro] 2]}]
      if {$offset < 0 || $offset > 5} {
        lappend faults [format "core_clk %.2f um from the microcode SRAM's east edge" $offset]
      }
    }
    incr count
  }
  if {[llength $faults]} {
    report pins 0 "[llength $faults] misplaced: [join [lrange $faults 0 4] {; }]"
  } else {
    report pins 1 "$count pins: pb south by plane slice, arr east below lane 3, the rest north, core_clk east of the microcode SRAM, none level with a flush SRAM"
  }
}

# Scan chains
proc clock_tree {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- [plain_name $inst] {
      {^u_core_clk_mux/u_mux$} { return core }
      {^u_apb_clk_mux/u_mux$} { return apb }
    }
    if {[string match ICG* $master]} {
      return [clock_tree [[$inst findITerm CLK] getNet]]
    }
    if {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      return [clock_tree [[$inst findITerm A] getNet]]
    }
    return "?"
  }
  return "?"
}

# The next scan cell after a net, found through buffers and inverters. Returns
# {kind object}, where kind is flop, lockup or port.
proc next_on_chain {net depth} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [list port $port]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list lockup $inst]
    } elseif {$depth < 12 && [regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_on_chain [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc check_scan {} {
  set block [ord::get_db_block]
  set scan_flops 0
  set spares 0
  set faults {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    # Spare flops of ECO 2 stay off the chains, with their clock on a tie cell
    if {[string match eco2_spare_c*_sdfh* [$inst getName]]} {
      set clock [[$inst findITerm CLK] getNet]
      set tied 0
      if {$clock ne "NULL"} {
        foreach iterm [$clock getITerms] {
          if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend faults "spare flop [$inst getName] has no tied clock"
      }
      incr spares
      continue
    }
    incr scan_flops
  }
  set lengths {}
  set lockups 0
  set chained 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$port getNet]
    set length 0
    set tree ""
    set last ""
    set ended ""
    while {$ended eq ""} {
      set next [next_on_chain $net 0]
      if {[llength $next] != 1} {
        set ended "breaks after [expr {$last eq {} ? {scan_in} : $last}] ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind object
      switch $kind {
        port {
          set ended [$object getName]
        }
        lockup {
          incr lockups
          set tree lockup
          set net [[$object findITerm Q] getNet]
        }
        flop {
          incr length
          set flop_tree [clock_tree [[$object findITerm CLK] getNet]]
          if {$tree ne "" && $tree ne "lockup" && $flop_tree ne $tree} {
            lappend faults "chain $chain passes from the $tree to the $flop_tree tree with no lockup latch"
          }
          set tree $flop_tree
          set last [plain_name $object]
          set net [[$object findITerm QN] getNet]
        }
      }
      if {$net eq "NULL"} {
        set ended "breaks after $last (no output net)"
      }
    }
    if {$ended ne "scan_out\[$chain\]"} {
      lappend faults "chain $chain $ended"
    }
    if {[regexp {(^|/)stage1(\[[0-9]+\])?\$} $last]} {
      lappend faults "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
    incr chained $length
  }
  if {![llength $lengths]} {
    report "scan chains" 0 [join $faults {; }]
    return
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    lappend faults "lengths $shortest to $longest"
  }
  if {$chained != $scan_flops} {
    lappend faults "$chained of $scan_flops scan flops on the chains"
  }
  if {[llength $faults]} {
    report "scan chains" 0 "[llength $faults] faults: [join [lrange $faults 0 4] {; }]"
  } else {
    report "scan chains" 1 "16 chains of $shortest to $longest flops, all $scan_flops scan flops, $lockups lockup latches, $spares spare flops off the chains"
  }
}

# Routing layers
proc check_layers {} {
  set low [flow_setting MIN_ROUTING_LAYER]
  set high [flow_setting MAX_ROUTING_LAYER]
  set tech [[ord::get_db] getTech]
  set known [expr {[$tech findLayer $low] ne "NULL" && [$tech findLayer $high] ne "NULL"}]
  report "routing layers" [expr {$known && $low eq "M2" && $high eq "M7"}] "$low to $high in the settings, M2 to M7 planned"
}

set layout [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "build/flow/results/asap7/scarban_bist/base/3_place.odb"}]
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
puts "check_floorplan: $layout with $config"
foreach step {
  {set settings [read_settings $config]}
  {read_layout $layout}
} {
  if {[catch $step message]} {
    report input 0 $message
    exit 1
  }
}
foreach check {check_utilization check_outline check_keep_out check_orientation check_pins check_scan check_layers} {
  if {[catch $check message]} {
    report [string map {check_ {} _ -} $check] 0 "could not be judged: $message"
  }
}
puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
