# ECO 3, incremental route of the nets that eco3.tcl left unrouted
# As eco2_route.tcl, whose DRT-1231 retry it shares through the make target.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(PROJECT_ROOT)/flow/eco_lib.tcl
read_db $::env(ECO_RESULTS_DIR)/eco_unrouted.odb
set block [ord::get_db_block]
set ::eco_prefix eco3
set ::eco_log [open $::env(ECO_RESULTS_DIR)/eco3_changes.txt a]

# Pins without access point: the net of each listed pin is routed again
set extra {}
if {[file exists $::env(ECO_RESULTS_DIR)/no_access.txt]} {
  set file [open $::env(ECO_RESULTS_DIR)/no_access.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {![regexp {^(.*)/([^/]+)$} $name -> cell pin]} {
      eco_error "no pin in '$name'"
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      eco_error "no connected pin $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set extra [$net getName] 1
  }
  close $file
  eco_note "[dict size $extra] more nets routed for pins without access point: [dict keys $extra]"
}
set file [open $::env(ECO_RESULTS_DIR)/rerouted_nets.txt a]
foreach name [dict keys $extra] {
  puts $file $name
}
close $file

set markers [eco_route $::env(REPORTS_DIR)/10_eco3_drc.rpt]
if {$markers} {
  eco_error "incremental route ended with $markers markers"
}

# Supplies; no cell was added, so the fillers are those of the start layout
check_placement
global_connect
close $::eco_log
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
