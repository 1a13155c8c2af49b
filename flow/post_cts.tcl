# After the clock tree: clock muxes, SRAM clock branches, constraints and repair

set block [ord::get_db_block]

# Clock muxes
set held {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name ni {u_core_clk_mux/u_mux u_apb_clk_mux/u_mux}} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {[[$inst getMaster] getName] ne "AO22x2_ASAP7_75t_L" || $output eq "NULL"} {
    error "post_cts: $name is no longer an AO22x2 driving its tree"
  }
  $inst setDoNotTouch 1
  lappend held $name
}
if {[llength $held] != 2} {
  error "post_cts: only $held found of the two clock muxes"
}

proc rise_arrival {pin_name} {
  sta::find_timing
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin_name] vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "post_cts: no clock arrives at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc distance {from to} {
  return [expr {hypot([lindex $from 0] - [lindex $to 0], [lindex $from 1] - [lindex $to 1])}]
}

proc mean_register_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend arrivals [rise_arrival [get_full_name $pin]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The SRAMs sit on the ungated core clock, so a branch may start only on a
# net reached from core_clock through buffers, never behind a clock gate.
# Each tap is {net arrival points}.
proc ungated_taps {} {
  set taps {}
  set pending [list [[ord::get_db_block] findNet core_clock]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set points {}
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_sram_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
    lappend taps [list $net [rise_arrival $driver] $points]
  }
  return $taps
}

# The first stage is a small buffer right at the tap, so that the tree
# above sees almost no new load. The others are tree buffers spread evenly
# from there to the SRAM pin.
proc build_branch {tag pin tap count} {
  set block [ord::get_db_block]
  set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set tree_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set sram_xy [lrange [$pin getAvgXY] 1 2]
  set nearest [lindex [lsort -real -index 0 [lmap point [lindex $tap 2] {
    list [distance $point $sram_xy] {*}$point
  }]] 0]
  set tap_xy [lrange $nearest 1 2]
  set net [lindex $tap 0]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set master [expr {$stage == 1 ? $tap_master : $tree_master}]
    set buffer [odb::dbInst_create $block $master clkbuf_sram_${tag}_$stage]
    set fraction [expr {double($stage - 1) / ($count - 1)}]
    $buffer setLocation \
      [expr {round([lindex $tap_xy 0] + $fraction * ([lindex $sram_xy 0] - [lindex $tap_xy 0]))}] \
      [expr {round([lindex $tap_xy 1] + $fraction * ([lindex $sram_xy 1] - [lindex $tap_xy 1]))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clk_sram_${tag}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
}

proc remove_branch {tag pin count} {
  set block [ord::get_db_block]
  $pin disconnect
  for {set stage 1} {$stage <= $count} {incr stage} {
    odb::dbInst_destroy [$block findInst clkbuf_sram_${tag}_$stage]
    odb::dbNet_destroy [$block findNet clk_sram_${tag}_$stage]
  }
}

# SRAM clock branches
# Each SRAM gets a chain of tree buffers from an ungated net near it. The tap
# and the chain length come from a linear delay model, fitted at SS to 40
# branches (3.7 ps rms), and every pass corrects each SRAM's model by what
# was measured, until the pin lands within the tolerance or no other choice
# is predicted to be closer. A second call measures the branches again and
# rebuilds those that drifted. It returns the number of branches built.
proc tune_branches {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set fixed_delay 20.0
  set stage_delay 12.5
  set wire_delay 0.78
  set tolerance 8.0
  set reach 60.0

  # While the branches are timed, scan_mode is held low so that only core_clk
  # reaches the tree. The latest arrival over both corners is then the SS one.
  set_case_analysis 0 [get_ports scan_mode]
  set mean_arrival [mean_register_arrival]
  set target [expr {$mean_arrival + $::sram_offset}]
  set taps [ungated_taps]
  puts [format "post_cts: mean core_clk arrival %.1f ps, SRAM target %.1f ps, %d ungated nets" \
    $mean_arrival $target [llength $taps]]

  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set pin [$inst findITerm clk]
    set sram_xy [lrange [$pin getAvgXY] 1 2]
    set nearby {}
    foreach tap $taps {
      set gap [tcl::mathfunc::min {*}[lmap point [lindex $tap 2] { distance $point $sram_xy }]]
      lappend nearby [list [expr {$gap / $dbu}] $tap]
    }
    set within {}
    foreach entry [lsort -real -index 0 $nearby] {
      if {[lindex $entry 0] <= $reach || [llength $within] < 3} {
        lappend within $entry
      }
    }
    if {![dict exists $::sram_branches $name]} {
      dict set ::sram_branches $name [dict create pin $pin tag [string map {/ _} $name] \
        tap_net "" count 0 bias 0.0 arrival 0.0]
    }
    dict set ::sram_branches $name taps $within
    dict set ::sram_branches $name measured {}
    dict set ::sram_branches $name done 0
  }

  # Branches built before are judged first
  dict for {name sram} $::sram_branches {
    if {![dict get $sram count]} {
      continue
    }
    set arrival [rise_arrival $name/clk]
    set predicted $arrival
    foreach entry [dict get $::sram_branches $name taps] {
      lassign $entry gap tap
      if {[[lindex $tap 0] getName] eq [dict get $sram tap_net]} {
        set predicted [expr {[lindex $tap 1] + $fixed_delay + [dict get $sram count] * $stage_delay + $gap * $wire_delay}]
      }
    }
    dict set ::sram_branches $name arrival $arrival
    dict set ::sram_branches $name bias [expr {$arrival - $predicted}]
    dict set ::sram_branches $name measured [dict get $sram tap_net],[dict get $sram count] $arrival
    dict set ::sram_branches $name done [expr {abs($arrival - $target) <= $tolerance}]
  }

  set rebuilt 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set built 0
    dict for {name sram} $::sram_branches {
      if {[dict get $sram done]} {
        continue
      }
      set best {}
      foreach entry [dict get $sram taps] {
        lassign $entry gap tap
        set tap_net [[lindex $tap 0] getName]
        for {set count 2} {$count <= 12} {incr count} {
          set predicted [expr {[lindex $tap 1] + $fixed_delay + $count * $stage_delay + $gap * $wire_delay}]
          if {[dict exists $sram measured $tap_net,$count]} {
            set expected [dict get $sram measured $tap_net,$count]
          } else {
            set expected [expr {$predicted + [dict get $sram bias]}]
          }
          set miss [expr {abs($expected - $target)}]
          if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $tap $count $predicted]
          }
        }
      }
      lassign $best miss tap count predicted
      set tap_net [[lindex $tap 0] getName]
      if {$tap_net eq [dict get $sram tap_net] && $count == [dict get $sram count]} {
        dict set ::sram_branches $name done 1
        continue
      }
      if {[dict get $sram count]} {
        remove_branch [dict get $sram tag] [dict get $sram pin] [dict get $sram count]
      }
      build_branch [dict get $sram tag] [dict get $sram pin] $tap $count
      dict set ::sram_branches $name tap_net $tap_net
      dict set ::sram_branches $name count $count
      dict set ::sram_branches $name predicted $predicted
      incr built
    }
    if {!$built} {
      break
    }
    incr rebuilt $built

    estimate_parasitics -placement
    dict for {name sram} $::sram_branches {
      if {[dict get $sram done]} {
        continue
      }
      set arrival [rise_arrival $name/clk]
      dict set ::sram_branches $name arrival $arrival
      dict set ::sram_branches $name bias [expr {$arrival - [dict get $sram predicted]}]
      dict set ::sram_branches $name measured [dict get $sram tap_net],[dict get $sram count] $arrival
      if {abs($arrival - $target) <= $tolerance} {
        dict set ::sram_branches $name done 1
      }
    }
  }

  puts [format "post_cts: %-28s %-36s %6s %8s %7s" SRAM "tap net" stages arrival offset]
  dict for {name sram} $::sram_branches {
    set arrival [dict get $sram arrival]
    puts [format "post_cts: %-28s %-36s %6d %8.1f %7.1f" $name [dict get $sram tap_net] \
      [dict get $sram count] $arrival [expr {$arrival - $mean_arrival}]]
  }
  unset_case_analysis [get_ports scan_mode]
  return $rebuilt
}

# Constraints
# The port budgets take their reference pins from the built tree.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
estimate_parasitics -placement

set ::sram_offset -60.0
set ::sram_branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] ne "NULL"} {
    error "post_cts: [$inst getName] clk is connected already"
  }
}
tune_branches

# Setup and hold repair at both corners
# Hold buffers and legalization can move the registers' mean arrival, so the
# branches are measured again, and any that is rebuilt is repaired again.
repair_timing_helper
detailed_placement
if {[tune_branches]} {
  repair_timing_helper
  detailed_placement
}
check_placement -verbose
