# ECO 1 on release 1.0's routed layout: FULL_DOMAIN in FLAGS[3] and branch condition 5

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_START).odb

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]

# Global routing follows every edit from here on
source $::env(FASTROUTE_TCL)
global_route -start_incremental
file mkdir $::env(ECO_RESULTS_DIR)
set log [open $::env(ECO_RESULTS_DIR)/eco1_changes.txt w]
proc note {text} {
  global log
  puts "eco1: $text"
  puts $log $text
}

# Start state
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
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

# Registers by RTL name
# Register instances are named after the RTL register with Yosys's cell type
# appended, and the database escapes the brackets and the hierarchy inside
# a module.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    dict set registers $name $inst
  }
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco1: no register $name"
  }
  return [dict get $registers $name]
}

# Every register is mapped to a flop with QN only, so its QN net carries the
# inverted value.
proc inverted {name} {
  set inst [register $name]
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$inst findITerm Q] ne "NULL" || [$pin getNet] eq "NULL"} {
    error "eco1: $name ([[$inst getMaster] getName]) has no connected QN alone"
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
set new_cells {}
proc gate {name cell inputs} {
  global block db new_cells
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "eco1: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master eco1_$name]
  set pins [lsort [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    $mterm getName
  }]]
  if {[llength $pins] != [llength $inputs]} {
    error "eco1: $cell has inputs $pins, given [llength $inputs] nets"
  }
  foreach pin $pins net $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [odb::dbNet_create $block eco1_${name}_out]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  lappend new_cells $inst
  return $output
}

# FULL_DOMAIN of each lane, beside its pool registers
# Domain d is full at POOL = 8, that is bit 3 set and bits 2 to 0 clear.
set domains 8
set spares 8
if {[llength [dict keys $registers u_lane0/u_alloc/pool_count*]] != 4 * $domains} {
  error "eco1: lane 0 has [llength [dict keys $registers u_lane0/u_alloc/pool_count*]] pool bits, not [expr {4 * $domains}]"
}
for {set lane 0} {$lane < 4} {incr lane} {
  set matches {}
  for {set domain 0} {$domain < $domains} {incr domain} {
    set bits [lmap bit {0 1 2 3} {inverted u_lane$lane/u_alloc/pool_count\[[expr {4 * $domain + $bit}]\]}]
    set low_clear [gate lane${lane}_domain${domain}_low NAND3x1_ASAP7_75t_L [lrange $bits 0 2]]
    lappend matches [gate lane${lane}_domain${domain}_full NOR2x1_ASAP7_75t_L [list [lindex $bits 3] $low_clear]]
  }
  set lower [gate lane${lane}_full_lower OR4x1_ASAP7_75t_L [lrange $matches 0 3]]
  set upper [gate lane${lane}_full_upper OR4x1_ASAP7_75t_L [lrange $matches 4 7]]
  set full($lane) [gate lane${lane}_full OR2x2_ASAP7_75t_L [list $lower $upper]]
}
note "FULL_DOMAIN: [llength $new_cells] cells over four lanes"

# Condition 5 in the sequencer
# The branch is taken when condition[c] ^ negate holds, and condition 5 is
# constant 0 in release 1.0, so flipping the negate bit (instruction[27]) of
# a BR with condition 5 while some plane in PMASK has a full domain gives
# the new condition. The sequencer reads instruction[27] elsewhere only for
# other opcodes. The register block's copy of the word for microcode reads
# over APB keeps the SRAM's bit.
set ucode [$block findInst {u_ucode\/u_macro}]
if {$ucode eq "NULL"} {
  error "eco1: no microcode SRAM u_ucode/u_macro"
}
proc word_bit {bit} {
  global ucode
  set net [[$ucode findITerm rd_out\[$bit\]] getNet]
  if {$net eq "NULL"} {
    error "eco1: u_ucode/u_macro rd_out\[$bit\] is not connected"
  }
  return $net
}
set planes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set mask [gate pmask${lane} INVx1_ASAP7_75t_L [list [inverted u_seq/pmask\[$lane\]]]]
  lappend planes $full($lane) $mask
}
set planes_low [gate planes_low AO22x1_ASAP7_75t_L [lrange $planes 0 3]]
set planes_high [gate planes_high AO22x1_ASAP7_75t_L [lrange $planes 4 7]]
set any_full [gate any_full OR2x2_ASAP7_75t_L [list $planes_low $planes_high]]
# Opcode 8 and condition 5: word[31:28] = 1000, word[26:24] = 101
set zeros [gate br5_zeros OR4x1_ASAP7_75t_L [list [word_bit 30] [word_bit 29] [word_bit 28] [word_bit 25]]]
set zeros_clear [gate br5_zeros_clear INVx1_ASAP7_75t_L [list $zeros]]
set flip [gate br5_flip AND5x1_ASAP7_75t_L [list [word_bit 31] [word_bit 26] [word_bit 24] $any_full $zeros_clear]]
set negate [gate br5_negate XOR2x1_ASAP7_75t_L [list [word_bit 27] $flip]]

# Loads of instruction[27], through the buffers after the SRAM pin. A load
# is kept on the SRAM's bit when everything it reaches is the register
# block's read data.
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[string match BUF* [$master getName]] && ![$master isSequential]}]
}
proc endpoints {iterm} {
  set found {}
  set seen {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set inst [$pin getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend found "[string map {\\ {}} [$inst getName]]/[[$pin getMTerm] getName]"
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend pending $load
          }
        }
        foreach bterm [[$output getNet] getBTerms] {
          lappend found [$bterm getName]
        }
      }
    }
  }
  return [lsort -unique $found]
}
set loads {}
set pending [list [word_bit 27]]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getInst] getName] eq "eco1_br5_negate"} {
      continue
    }
    if {[is_buffer [$load getInst]]} {
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    } else {
      lappend loads $load
    }
  }
}
set moved 0
set kept 0
foreach load $loads {
  set reached [endpoints $load]
  set to_regs [llength [lsearch -all -glob $reached {u_regs/rdata*}]]
  set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  if {$to_regs == [llength $reached]} {
    note "instruction\[27\] load $name kept, reaches $reached"
    incr kept
  } elseif {$to_regs == 0} {
    $load disconnect
    $load connect $negate
    note "instruction\[27\] load $name moved to the flipped bit, reaches [llength $reached] endpoints"
    incr moved
  } else {
    error "eco1: instruction\[27\] load $name reaches the read data and the sequencer: $reached"
  }
}
if {$moved == 0 || $kept == 0} {
  error "eco1: instruction\[27\] has $moved sequencer loads and $kept read-data loads"
}

# FLAGS[3] read value
# The register block loads response_data into rdata in DECODE for a register
# read, and FLAGS[3] was 0 there, so the new bit is ORed in at rdata[3]'s D
# pin: DECODE, a read, FLAGS of lane access_addr[8:7], and that lane's flag.
# Synthesis recoded the access state machine one-hot. DECODE is the state
# entered from IDLE on the synchronized request alone, so its register is
# the one whose next state reads only IDLE's register, the request
# synchronizer and the reset.
set decode ""
foreach name [lsort [dict keys $registers u_regs/state*]] {
  set inst [dict get $registers $name]
  set fanin [lsearch -all -inline -not -glob [fanin_registers [$inst findITerm D]] {*_sync/stage2*}]
  if {[llength $fanin] == 1 && [string match u_regs/state* [lindex $fanin 0]]
      && [lindex $fanin 0] ne [string map {\\ {}} [$inst getName]]} {
    if {$decode ne ""} {
      error "eco1: DECODE is both $decode and $name"
    }
    set decode $name
  }
}
if {$decode eq ""} {
  error "eco1: no state register reads IDLE's alone"
}
note "DECODE state register: $decode"
set address {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  dict set address $bit [inverted u_regs/access_addr\[$bit\]]
}
# FLAGS[N] is 0xC04 + 0x80N: access_addr[11:9] = 110, [6:2] = 00001
set word_clear [gate flags_word AND5x1_ASAP7_75t_L [lmap bit {9 6 5 4 3} {dict get $address $bit}]]
set high_set [gate flags_high OR4x1_ASAP7_75t_L [list [dict get $address 11] [dict get $address 10] [dict get $address 2] [inverted $decode]]]
set high_clear [gate flags_high_clear INVx1_ASAP7_75t_L [list $high_set]]
set read_flags [gate flags_read AND3x1_ASAP7_75t_L [list $word_clear $high_clear [inverted u_regs/access_write]]]
set lane7 [gate flags_lane7 INVx1_ASAP7_75t_L [list [dict get $address 7]]]
set lane8 [gate flags_lane8 INVx1_ASAP7_75t_L [list [dict get $address 8]]]
set lane_select [list \
  [gate flags_lane0 AND2x2_ASAP7_75t_L [list [dict get $address 8] [dict get $address 7]]] \
  [gate flags_lane1 AND2x2_ASAP7_75t_L [list [dict get $address 8] $lane7]] \
  [gate flags_lane2 AND2x2_ASAP7_75t_L [list $lane8 [dict get $address 7]]] \
  [gate flags_lane3 AND2x2_ASAP7_75t_L [list $lane8 $lane7]]]
set lanes_low [gate flags_lanes_low AO22x1_ASAP7_75t_L [list [lindex $lane_select 0] $full(0) [lindex $lane_select 1] $full(1)]]
set lanes_high [gate flags_lanes_high AO22x1_ASAP7_75t_L [list [lindex $lane_select 2] $full(2) [lindex $lane_select 3] $full(3)]]
set flag [gate flags_full OR2x2_ASAP7_75t_L [list $lanes_low $lanes_high]]
set flag_read [gate flags_full_read AND2x2_ASAP7_75t_L [list $read_flags $flag]]
set data_pin [[register u_regs/rdata\[3\]] findITerm D]
set data_old [$data_pin getNet]
set data_new [gate flags_rdata3 OR2x2_ASAP7_75t_L [list $data_old $flag_read]]
$data_pin disconnect
$data_pin connect $data_new
note "[llength $new_cells] cells added for the function"

# Placement
# Every start cell stays where it is. A new cell goes into the free sites
# nearest the mean of the cells on its nets, and only the fillers under it
# are removed. The free space of a row is the run of abutting fillers.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
# Free intervals of each row height: {x0 x1 orient}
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
    error "eco1: [$inst getName] has no placed neighbour"
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set removed_fillers {}
proc place_cell {inst} {
  global intervals fillers removed_fillers site_width row_height block
  lassign [cell_target $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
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
    error "eco1: no free sites for [$inst getName]"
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
foreach inst $new_cells {
  place_cell $inst
}
note "[llength $new_cells] cells placed, [llength $removed_fillers] fillers removed under them"

# Repair of the new nets
# Everything that the start layout had is dont_touch, so repair can size the
# new cells and buffer the new nets only.
set new_names [lmap inst $new_cells {$inst getName}]
set new_masters {}
foreach inst $new_cells {
  dict set new_masters [$inst getName] [[$inst getMaster] getName]
}
proc changed_nets {} {
  global block pins_before
  set names {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      lappend names $name
    }
  }
  return $names
}
set edited_nets [changed_nets]
note "[llength $edited_nets] nets new or with new pins before repair"
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $edited_nets]
# Hold is not repaired here: with placement estimates the start layout
# reads about 400 hold misses that its SPEF does not have, and repair would
# insert buffers on start nets. The new paths begin at registers or at the
# microcode SRAM and pass at least five gates.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 5 -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Cells that repair added or resized go into free sites as well
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      error "eco1: repair resized the start cell $name"
    }
    continue
  }
  if {$name ni $new_names} {
    lappend repaired $inst
    lappend new_cells $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $new_masters $name] 0]} {
    lappend repaired $inst
  }
}
foreach inst $repaired {
  $inst setPlacementStatus NONE
}
foreach inst $repaired {
  place_cell $inst
}
note "repair: [llength $repaired] cells added or resized, placed in free sites"
check_placement -verbose

# Cells added and start cells moved
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lrange [dict get $cells_before $name] 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved_cells
  }
}
if {$moved_cells} {
  error "eco1: $moved_cells start cells moved"
}
note "cells added: [llength $new_cells], fillers removed: [llength $removed_fillers], start cells moved: 0"
set file [open $::env(ECO_RESULTS_DIR)/removed_fillers.txt w]
puts $file [join [lsort $removed_fillers] \n]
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
set changed {}
set core_y0 [[$block getCoreArea] yMin]
foreach inst $new_cells {
  set box [$inst getBBox]
  set row [expr {([$box yMin] - $core_y0) / $row_height}]
  dict lappend changed $row [list [expr {[$box xMin] - 2 * $site_width}] [expr {[$box xMax] + 2 * $site_width}]]
}
proc near_changed {x0 y0 x1 y1} {
  global changed core_y0 row_height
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
note "$crossing_nets nets with low wires over or beside new cells"

set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note "nets to route: [dict size $touched], $destroyed of them had wires"
set file [open $::env(ECO_RESULTS_DIR)/rerouted_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
write_db $::env(ECO_RESULTS_DIR)/eco1_unrouted.odb
write_sdc -no_timestamp $::env(ECO_RESULTS_DIR)/6_1_fill.sdc

# Routing
set route_start [clock seconds]
set drc_report $::env(REPORTS_DIR)/8_eco1_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1
set count 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set count [regexp -all {violation type:} [read $file]]
  close $file
}
note "incremental route: [dict size $touched] nets in [expr {([clock seconds] - $route_start) / 60}] min, $count markers"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
close $log
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
