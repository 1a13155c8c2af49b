# ECO 2, incremental route of the nets that eco2.tcl left unrouted

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(PROJECT_ROOT)/flow/eco_lib.tcl
read_db $::env(ECO_RESULTS_DIR)/eco2_unrouted.odb
set block [ord::get_db_block]
set ::eco_prefix eco2
set ::eco_log [open $::env(ECO_RESULTS_DIR)/eco2_changes.txt a]

# Pins without access point
# A route can stop on a pin of an untouched net that has no access point
# (DRT-1231). The make target then lists the pin, and the next try, in a
# session of its own, routes that pin's net again as well.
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

set markers [eco_route $::env(REPORTS_DIR)/9_eco2_drc.rpt]
if {$markers} {
  eco_error "incremental route ended with $markers markers"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
close $::eco_log
write_db $::env(ECO_RESULTS_DIR)/6_1_fill.odb
