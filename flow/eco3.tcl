# ECO 3 on release 1.2's routed layout: the core's status synchronizers off
# the APB reset, and REV 0x0103
# Metal layers only: no cell is added, removed, moved or resized, and every
# new connection is to a pin of a cell that release 1.2 already has.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/eco_lib.tcl
read_db $::env(ECO3_START).odb

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Global routing follows every edit from here on
source $::env(FASTROUTE_TCL)
global_route -start_incremental
file mkdir $::env(ECO_RESULTS_DIR)
set ::eco_prefix eco3
set ::eco_log [open $::env(ECO_RESULTS_DIR)/eco3_changes.txt w]

eco_record_start
eco_index_registers

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The single driver of a net, which must be a cell output
proc net_driver {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
    eco_error "[$net getName] has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports"
  }
  return [lindex $drivers 0]
}

# Synchronizers of the core's state
# Synthesis gave each stage's synchronous reset as a gate ahead of its D pin
# with one input on the APB domain's reset level. That input is found by
# constant propagation with the APB reset released: it is the gate's only
# input that is then constant, and the gate's output must be 0 during an APB
# reset. The input goes to a tie cell of that constant, so the gate passes
# its data and the stage no longer sees the APB reset.
set reset_n [inverted u_apb_rst_sync/stage2]
set reset_pin [get_pins -of_objects [get_nets [$reset_n getName]] -filter "direction==output"]
set targets {}
foreach sync {busy done fail core_reset} {
  foreach stage {stage1 stage2} {
    lappend targets u_apb/u_${sync}_sync/$stage
  }
}
set edits {}
foreach name $targets {
  set d [[register $name] findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    eco_error "$name has no connected D pin"
  }
  set driver [net_driver [$d getNet]]
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    eco_error "$name's D is driven by [$inst getName], not a gate"
  }
  if {[llength [[$d getNet] getITerms]] > 2} {
    eco_error "$name's D net [[$d getNet] getName] has other loads"
  }
  set_case_analysis 0 $reset_pin
  set during [sta::pin_sim_logic_value [sta_pin $d]]
  unset_case_analysis $reset_pin
  if {$during ne "0"} {
    eco_error "$name's D is $during during an APB reset, not 0"
  }
  set_case_analysis 1 $reset_pin
  set constant {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set value [sta::pin_sim_logic_value [sta_pin $iterm]]
      if {$value eq "0" || $value eq "1"} {
        lappend constant $iterm $value
      }
    }
  }
  unset_case_analysis $reset_pin
  if {[llength $constant] != 2} {
    eco_error "[$inst getName] ([[$inst getMaster] getName]) ahead of $name has [expr {[llength $constant] / 2}] constant inputs out of reset, not one"
  }
  lassign $constant iterm value
  if {$value ne "1"} {
    eco_error "[$inst getName]/[[$iterm getMTerm] getName] is $value out of reset; only a tie-high input is expected"
  }
  lappend edits $name $inst $iterm
  eco_note "$name: [$inst getName] ([[$inst getMaster] getName]) pin [[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
}

# The tie-high cells of the spare clusters that release 1.2 placed, with
# their outputs open
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {^eco2_spare_(c[0-9]+)_tiehi$} [$inst getName] -> cluster]} {
    set output [$inst findITerm H]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      dict set ties $cluster $inst
    }
  }
}
if {[dict size $ties] == 0} {
  eco_error "no spare tie-high cell with an open output"
}

# Each gate's input goes to the nearest spare tie-high, one net per tie
set tie_nets {}
set reach 0
foreach {name inst iterm} $edits {
  lassign [centre $inst] x y
  set best ""
  dict for {cluster tie} $ties {
    lassign [centre $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cluster $tie]
    }
  }
  lassign $best distance cluster tie
  set reach [expr {max($reach, $distance)}]
  if {![dict exists $tie_nets $cluster]} {
    set net [odb::dbNet_create $block eco3_tiehi_$cluster]
    [$tie findITerm H] connect $net
    dict set tie_nets $cluster $net
  }
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $tie_nets $cluster]
  eco_note "[$inst getName]/[[$iterm getMTerm] getName]: from $old to [$tie getName], [format %.2f [expr {$distance / double($dbu)}]] um away"
}
eco_note "[llength $targets] synchronizer stages off the APB reset, on [dict size $tie_nets] spare tie-high cells, farthest [format %.2f [expr {$reach / double($dbu)}]] um (Manhattan, centre to centre)"

# Out of an APB reset nothing changes; during one each stage now takes its
# data, so its D is no longer constant.
set_case_analysis 0 $reset_pin
foreach {name inst iterm} $edits {
  set value [sta::pin_sim_logic_value [sta_pin [[register $name] findITerm D]]]
  if {$value eq "0" || $value eq "1"} {
    eco_error "$name's D is still $value during an APB reset"
  }
}
unset_case_analysis $reset_pin

# REV
# Each bit's AO22 takes its A2 input from one of two abutting tie cells of
# opposite value, eco2_rev<bit>_tie and eco2_rev<bit>_other. A bit that
# changes moves A2 to the other cell, and the cell that it leaves drives no
# net.
set release_old 0x0102
set release 0x0103
for {set bit 0} {$bit < 16} {incr bit} {
  set want [expr {($release >> $bit) & 1}]
  set data [$block findInst eco2_rev${bit}_data]
  if {$data eq "NULL"} {
    eco_error "no eco2_rev${bit}_data"
  }
  set a2 [$data findITerm A2]
  set old_net [$a2 getNet]
  set tie [[net_driver $old_net] getInst]
  set level [string match TIEHI* [[$tie getMaster] getName]]
  if {$level != (($release_old >> $bit) & 1)} {
    eco_error "REV bit $bit of the start layout is $level"
  }
  if {$level == $want} {
    continue
  }
  set pair [list [$block findInst eco2_rev${bit}_tie] [$block findInst eco2_rev${bit}_other]]
  set other [lindex [lmap inst $pair {expr {$inst ne "NULL" && [$inst getName] ne [$tie getName] ? $inst : [continue]}}] 0]
  if {$other eq "" || [string match TIEHI* [[$other getMaster] getName]] != $want} {
    eco_error "REV bit $bit has no tie cell of value $want beside [$tie getName]"
  }
  set output [lindex [lmap iterm [$other getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[$output getNet] ne "NULL"} {
    eco_error "[$other getName] already drives [[$output getNet] getName]"
  }
  set net [odb::dbNet_create $block eco3_rev$bit]
  $output connect $net
  $a2 disconnect
  $a2 connect $net
  foreach iterm [$old_net getITerms] {
    $iterm disconnect
  }
  set old_name [$old_net getName]
  odb::dbNet_destroy $old_net
  eco_note "REV bit $bit: [$data getName]/A2 from [$tie getName] to [$other getName], net $old_name removed"
}
eco_note "REV [format 0x%04X $release_old] to [format 0x%04X $release]"

# No cell was added, removed, moved or resized
eco_check_unmoved
global cells_before
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    eco_error "cell $name was added"
  }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    eco_error "cell $name was resized"
  }
  incr count
}
if {$count != [dict size $cells_before]} {
  eco_error "[expr {[dict size $cells_before] - $count}] cells were removed"
}
eco_note "cells added: 0, removed: 0, moved: 0, resized: 0"

# Nets to route again: the new nets and every net whose pins changed, from
# scratch
global_route -end_incremental
set touched {}
foreach name [changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
eco_note "nets to route: [dict size $touched], $destroyed of them had wires"
set file [open $::env(ECO_RESULTS_DIR)/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
close $::eco_log
write_db $::env(ECO_RESULTS_DIR)/eco_unrouted.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
