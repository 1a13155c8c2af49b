# ECO 2 on release 1.1's routed layout: the REV register and the spare-cell clusters

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/eco_lib.tcl
read_db $::env(ECO2_START).odb

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Global routing follows every edit from here on
source $::env(FASTROUTE_TCL)
global_route -start_incremental
file mkdir $::env(ECO_RESULTS_DIR)
set ::eco_prefix eco2
set ::eco_log [open $::env(ECO_RESULTS_DIR)/eco2_changes.txt w]

eco_record_start
eco_index_registers
set new_cells {}
set removed_fillers {}

# APB inputs after their port buffers
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    eco_error "no connected port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

proc d_pin {name} {
  set pin [[register $name] findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    eco_error "$name has no connected D pin"
  }
  return $pin
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Bridge state
# Synthesis recoded the bridge's state machine one-hot. IDLE's register is
# the only state register whose next state is 1 during an APB reset, which
# the timer's constant propagation shows.
set reset_n [inverted u_apb_rst_sync/stage2]
set reset_pin [get_pins -of_objects [get_nets [$reset_n getName]] -filter "direction==output"]
set_case_analysis 0 $reset_pin
set idle ""
foreach name [lsort [dict keys $registers u_apb/state*]] {
  set value [sta::pin_sim_logic_value [sta_pin [d_pin $name]]]
  if {$value eq "1"} {
    if {$idle ne ""} {
      eco_error "IDLE is both $idle and $name"
    }
    set idle $name
  } elseif {$value ne "0"} {
    eco_error "$name is not constant during an APB reset"
  }
}
unset_case_analysis $reset_pin
if {$idle eq ""} {
  eco_error "no state register is set by the APB reset"
}
eco_note "IDLE state register: $idle"

# REV read
# Release 1.1 answers 0x018 with PSLVERR and prdata 0 in the cycle that it
# accepts the transfer. A read of REV there now loads the release number and
# clears PSLVERR, so a mux ahead of each of prdata[15:0]'s D pins selects its
# bit, and PSLVERR's D is gated. Writes keep their PSLVERR.
set paddr {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  dict set paddr $bit [port_net apb_paddr\[$bit\]]
}
set word_high [gate rev_word_high OR4x1_ASAP7_75t_L [lmap bit {5 6 7 8} {dict get $paddr $bit}]]
set word_top [gate rev_word_top OR4x1_ASAP7_75t_L [lmap bit {9 10 11 2} {dict get $paddr $bit}]]
set blocked [gate rev_blocked OR5x1_ASAP7_75t_L [list [inverted $idle] [inverted u_apb/settle\[1\]] \
  [port_net apb_pwrite] $word_high $word_top]]
set open [gate rev_open INVx1_ASAP7_75t_L [list $blocked]]
set selected [gate rev_selected AND4x1_ASAP7_75t_L [list [dict get $paddr 3] [dict get $paddr 4] \
  [port_net apb_psel] $reset_n]]
set rev_read [gate rev_read AND2x2_ASAP7_75t_L [list $open $selected]]
set rev_read_n [gate rev_read_n INVx1_ASAP7_75t_L [list $rev_read]]

# Each bit's tie cell has one of the other value beside it
set release 0x0102
for {set bit 0} {$bit < 16} {incr bit} {
  if {($release >> $bit) & 1} {
    set rev_bit($bit) [gate rev${bit}_tie TIEHIx1_ASAP7_75t_L {}]
    set other TIELOx1_ASAP7_75t_L
  } else {
    set rev_bit($bit) [gate rev${bit}_tie TIELOx1_ASAP7_75t_L {}]
    set other TIEHIx1_ASAP7_75t_L
  }
  lappend new_cells [odb::dbInst_create $block [eco_master $other] eco2_rev${bit}_other]
  set pin [d_pin u_apb/prdata\[$bit\]]
  set data_old [$pin getNet]
  set data_new [gate rev${bit}_data AO22x1_ASAP7_75t_L [list $rev_read $rev_bit($bit) $rev_read_n $data_old]]
  $pin disconnect
  $pin connect $data_new
}
set pin [d_pin u_apb/pslverr]
set error_old [$pin getNet]
set error_new [gate rev_error AND2x2_ASAP7_75t_L [list $error_old $rev_read_n]]
$pin disconnect
$pin connect $error_new
set rev_cells [llength $new_cells]
eco_note "REV: $rev_cells cells"

# REV check
# A read of 0x018 in IDLE, by constant propagation: prdata must load the
# release number and PSLVERR must stay low.
set case_pins {}
set held [list $reset_n 1 [inverted u_apb/settle\[1\]] 0]
foreach name [dict keys $registers u_apb/state*] {
  lappend held [inverted $name] [expr {$name ne $idle}]
}
foreach {net value} $held {
  lappend case_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"] $value
}
foreach {port value} {apb_psel 1 apb_pwrite 0} {
  lappend case_pins [get_ports $port] $value
}
for {set bit 2} {$bit < 12} {incr bit} {
  lappend case_pins [get_ports apb_paddr\[$bit\]] [expr {(0x018 >> $bit) & 1}]
}
sta::find_logic_constants
foreach {pin value} $case_pins {
  set_case_analysis $value $pin
}
for {set bit 0} {$bit < 16} {incr bit} {
  set value [sta::pin_sim_logic_value [sta_pin [d_pin u_apb/prdata\[$bit\]]]]
  if {$value ne [expr {($release >> $bit) & 1}]} {
    foreach inst $new_cells {
      puts "[$inst getName]: [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] eq "SIGNAL" ? "[[$iterm getMTerm] getName]=[sta::pin_sim_logic_value [sta_pin $iterm]]" : [continue]}}]"
    }
    eco_error "a REV read loads $value into prdata\[$bit\]"
  }
}
if {[sta::pin_sim_logic_value [sta_pin [d_pin u_apb/pslverr]]] ne "0"} {
  eco_error "a REV read raises PSLVERR"
}
foreach {pin value} $case_pins {
  unset_case_analysis $pin
}
eco_note "REV read of 0x018 loads [format 0x%04X $release] into prdata with PSLVERR low"

# Placement of the REV cells
eco_free_sites
# The AO22s go first, each tie next to its AO22 with the other tie abutting
# it, and the select last.
foreach inst $new_cells {
  if {[string match *_data [$inst getName]]} {
    place_cell $inst
  }
}
foreach inst $new_cells {
  if {[string match *_tie [$inst getName]]} {
    set other [$block findInst [string map {_tie _other} [$inst getName]]]
    place_at $inst {*}[cell_target $inst] [expr {[[$inst getMaster] getWidth] + [[$other getMaster] getWidth]}]
    $other setOrient [$inst getOrient]
    $other setLocation [[$inst getBBox] xMax] [[$inst getBBox] yMin]
    $other setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {![string match *_data [$inst getName]] && ![string match *_tie [$inst getName]] && ![string match *_other [$inst getName]]} {
    place_cell $inst
  }
}
eco_note "REV cells placed, [llength $removed_fillers] fillers removed under them"

# Repair of the REV nets
# Everything that the start layout had is dont_touch, and so are the tie
# cells and their nets, so repair can size the new gates and buffer the new
# nets only.
set edited_nets [changed_nets]
set tie_nets [lmap bit [lsort -integer [array names rev_bit]] {$rev_bit($bit) getName}]
set gate_names [lmap inst $new_cells {expr {[string match *_tie [$inst getName]] || [string match *_other [$inst getName]] ? [continue] : [$inst getName]}}]
set new_masters {}
foreach inst $new_cells {
  dict set new_masters [$inst getName] [[$inst getMaster] getName]
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $gate_names]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [lmap name $edited_nets {expr {$name in $tie_nets ? [continue] : $name}}]]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 5 -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      eco_error "repair resized the start cell $name"
    }
  } elseif {![dict exists $new_masters $name]} {
    lappend repaired $inst
    lappend new_cells $inst
  } elseif {[[$inst getMaster] getName] ne [dict get $new_masters $name]} {
    lappend repaired $inst
  }
}
foreach inst $repaired {
  $inst setPlacementStatus NONE
}
foreach inst $repaired {
  place_cell $inst
}
eco_note "repair: [llength $repaired] cells added or resized, placed in free sites"

# Spare clusters
# A cluster sits at the centre of each cell of an 8 by 6 grid over the core,
# except where that centre lies on an SRAM. Every input is tied to the
# cluster's own TIELO, and the outputs are left open. The flip-flops' clock
# pins are tied as well, so they stay off the clock trees and out of the
# scan chains.
set cluster_cells {
  SDFHx1_ASAP7_75t_L sdfh 2
  AOI22x1_ASAP7_75t_L aoi22 1
  OAI22x1_ASAP7_75t_L oai22 1
  XOR2x2_ASAP7_75t_L xor2 1
  NAND2x1_ASAP7_75t_L nand2 2
  NOR2x1_ASAP7_75t_L nor2 2
  BUFx2_ASAP7_75t_L buf 2
  INVx1_ASAP7_75t_L inv 2
}
set core [$block getCoreArea]
set columns 8
set rows 6
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set clusters {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ((2 * $column + 1) * [$core dx]) / (2 * $columns)}]
    set y [expr {[$core yMin] + ((2 * $row + 1) * [$core dy]) / (2 * $rows)}]
    set covered 0
    foreach box $macros {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend clusters [list $x $y]
    }
  }
}
set spare_cells {}
set index 0
foreach centre $clusters {
  set cluster [format c%02d $index]
  set low_cell [odb::dbInst_create $block [eco_master TIELOx1_ASAP7_75t_L] eco2_spare_${cluster}_tielo]
  set high_cell [odb::dbInst_create $block [eco_master TIEHIx1_ASAP7_75t_L] eco2_spare_${cluster}_tiehi]
  set low [odb::dbNet_create $block eco2_spare_${cluster}_low]
  [$low_cell findITerm L] connect $low
  set cells {}
  foreach {cell kind count} $cluster_cells {
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block [eco_master $cell] eco2_spare_${cluster}_$kind$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }
  lappend cells $low_cell $high_cell
  foreach inst $cells {
    place_at $inst {*}$centre
  }
  lappend spare_cells {*}$cells
  incr index
}
lappend new_cells {*}$spare_cells
eco_note "spares: [llength $clusters] clusters, [llength $spare_cells] cells"

# Every input of a new cell is connected, the flip-flops' clock pins too,
# and every spare input is on its own cluster's TIELO.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      eco_error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach inst $spare_cells {
  regexp {^(eco2_spare_c[0-9]+)_} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne "${cluster}_low"} {
      eco_error "[$inst getName]/[[$iterm getMTerm] getName] is on [[$iterm getNet] getName]"
    }
  }
}
check_placement -verbose

eco_check_unmoved
set kinds {}
foreach inst $new_cells {
  dict incr kinds [[$inst getMaster] getName]
}
eco_note "cells added: [llength $new_cells], fillers removed: [llength $removed_fillers], start cells moved: 0"
dict for {cell count} $kinds {
  eco_note "  $cell $count"
}
set file [open $::env(ECO_RESULTS_DIR)/removed_fillers.txt w]
puts $file [join [lsort $removed_fillers] \n]
close $file
set file [open $::env(ECO_RESULTS_DIR)/clusters.txt w]
set index 0
foreach centre $clusters {
  puts $file "[format c%02d $index] [expr {[lindex $centre 0] / 1000.0}] [expr {[lindex $centre 1] / 1000.0}]"
  incr index
}
close $file

# Nets to route again
# New nets, nets whose pins changed, and every net with a wire on M1 to M3,
# or a via up to V3, over a new cell or within two sites of it: the router
# keeps old wires that cross a new cell, and those would short its pins.
global_route -end_incremental
set touched {}
foreach name [changed_nets] {
  dict set touched $name [$block findNet $name]
}
set crossing [eco_nets_near $new_cells {M1 M2 M3} [expr {2 * $site_width}] $touched]
eco_note "[dict size $crossing] nets with low wires over or beside new cells"
set touched [dict merge $touched $crossing]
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
write_db $::env(ECO_RESULTS_DIR)/eco2_unrouted.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc
