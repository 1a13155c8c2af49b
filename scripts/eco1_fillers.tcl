# Fillers of the start layout that an ECO removed, each under a cell that the ECO added
# Run as: FILLERS_START=7_eco.odb FILLERS_LIST=start.txt openroad -no_init -exit scripts/eco1_fillers.tcl
#    then FILLERS_FINAL=8_eco1.odb FILLERS_LIST=start.txt openroad -no_init -exit scripts/eco1_fillers.tcl

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Start layout: every cell, fillers with their boxes
if {[info exists ::env(FILLERS_START)]} {
  read_db $::env(FILLERS_START)
  set out [open $::env(FILLERS_LIST) w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    puts $out [list [$inst getName] [is_filler $inst] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr count [is_filler $inst]
  }
  close $out
  puts "eco1_fillers: $count fillers in the start layout"
  exit
}

# Final layout
read_db $::env(FILLERS_FINAL)
set block [ord::get_db_block]
set start_cells {}
set start_fillers {}
set in [open $::env(FILLERS_LIST)]
while {[gets $in line] >= 0} {
  lassign $line name filler x0 y0 x1 y1
  dict set start_cells $name 1
  if {$filler} {
    dict set start_fillers $name [list $x0 $y0 $x1 $y1]
  }
}
close $in
if {[dict size $start_fillers] == 0} {
  error "eco1_fillers: $::env(FILLERS_LIST) lists no filler"
}

# Added cells by row
set added {}
foreach inst [$block getInsts] {
  if {![is_filler $inst] && ![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend added [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
# A change of the metal layers alone (FILLERS_NO_CELLS=1) must add no cell
# and keep every filler.
set no_cells [expr {[info exists ::env(FILLERS_NO_CELLS)] && $::env(FILLERS_NO_CELLS)}]
if {$no_cells && [dict size $added]} {
  puts "FAIL  [llength [concat {*}[dict values $added]]] cells added, where none may be"
  exit 1
}
if {!$no_cells && [dict size $added] == 0} {
  error "eco1_fillers: no cell added since the start layout"
}

set removed 0
set stray 0
# The filler step after routing reuses names, so a filler is kept only where
# a filler of its name has its box.
dict for {name box} $start_fillers {
  lassign $box x0 y0 x1 y1
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [is_filler $inst]} {
    set now [$inst getBBox]
    if {[list [$now xMin] [$now yMin] [$now xMax] [$now yMax]] eq $box} {
      continue
    }
  }
  incr removed
  set under 0
  if {[dict exists $added $y0]} {
    foreach cell [dict get $added $y0] {
      if {[lindex $cell 0] < $x1 && [lindex $cell 1] > $x0} {
        set under 1
        break
      }
    }
  }
  if {!$under} {
    puts "FAIL  filler $name at ($x0 $y0) removed with no added cell over it"
    incr stray
  }
}
if {$stray} {
  puts "FAIL  $stray of $removed removed fillers lay under no added cell"
  exit 1
}
if {$no_cells} {
  puts "PASS  every one of [dict size $start_fillers] fillers of the start layout in place, no cell added"
  exit
}
if {$removed == 0} {
  error "eco1_fillers: no filler of the start layout was removed"
}
puts "PASS  $removed removed fillers, each under one of [llength [concat {*}[dict values $added]]] added cells"
