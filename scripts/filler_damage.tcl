# Damaged copy of an ECO layout: one start filler removed, 5 um or more from every added cell
# Run as: FILLERS_FINAL=9_eco2.odb FILLERS_LIST=start.txt FILLERS_DAMAGED=damaged.odb openroad -no_init -exit scripts/filler_damage.tcl

read_db $::env(FILLERS_FINAL)
set block [ord::get_db_block]
set margin [expr {5 * [$block getDefUnits]}]

set start_cells {}
set start_fillers {}
set in [open $::env(FILLERS_LIST)]
while {[gets $in line] >= 0} {
  lassign $line name filler x0 y0 x1 y1
  dict set start_cells $name 1
  if {$filler} {
    lappend start_fillers [list $name $x0 $y0 $x1 $y1]
  }
}
close $in

set added {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $start_cells [$inst getName]]} {
    lappend added [$inst getBBox]
  }
}
if {[llength $added] == 0} {
  error "filler_damage: no cell added since the start layout"
}

foreach filler $start_fillers {
  lassign $filler name x0 y0 x1 y1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x0 $y0 $x1 $y1]} {
    continue
  }
  set near 0
  foreach cell $added {
    if {[$cell xMin] < $x1 + $margin && [$cell xMax] > $x0 - $margin
        && [$cell yMin] < $y1 + $margin && [$cell yMax] > $y0 - $margin} {
      set near 1
      break
    }
  }
  if {!$near} {
    odb::dbInst_destroy $inst
    puts "filler_damage: removed $name at ($x0 $y0)"
    write_db $::env(FILLERS_DAMAGED)
    exit
  }
}
error "filler_damage: every start filler lies within 5 um of an added cell"
