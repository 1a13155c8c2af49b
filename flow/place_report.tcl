# Slack of the placed block at SS in one sign-off mode, and optionally a global-route estimate

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DB)
read_sdc constraints/$::env(FLOW_MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

puts [format "%s at SS: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $::env(FLOW_MODE) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}

if {[info exists ::env(FLOW_GRT)] && $::env(FLOW_GRT)} {
  set_thread_count 8
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion -verbose
}
