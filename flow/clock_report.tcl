# Clock arrivals in functional mode, against the plan's limits for core_clk

# The limits are SS figures. At FF the report gives the arrivals for the die's
# clock plan and judges only that every SRAM clock pin is reached.
set corner SS
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
  set corner $::env(FLOW_CORNER)
}
if {$corner ni {SS FF}} {
  error "clock_report: corner $corner, expected SS or FF"
}

set platform $::env(FLOW_HOME)/platforms/asap7
set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]]
if {![llength $libs]} {
  error "clock_report: no $corner Liberty files under $platform/lib/NLDM"
}
foreach lib $libs {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc late_rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Limits, in ps
set insertion_limit 350.0
set skew_limit 80.0
set sram_schedule -60.0
set schedule_tolerance 15.0
set offset_limit 100.0

sta::find_timing
set verdicts {}
set report [open $::env(FLOW_REPORT) w]
puts $report "Clock arrivals at $corner, func mode, [file tail $::env(FLOW_DB)]"
puts $report "Late rising arrival at each clock pin, in ps"
puts $report ""

foreach clock {core_clk apb_clk} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [late_rise_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend srams [list [get_full_name $pin] $arrival]
    } else {
      lappend registers $arrival
    }
  }
  set count [llength $registers]
  if {!$count} {
    error "clock_report: no register clock pin is reached by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / $count}]
  set earliest [tcl::mathfunc::min {*}$registers]
  set latest [tcl::mathfunc::max {*}$registers]

  puts $report "$clock"
  puts $report [format "  %-34s %8d" "register clock pins" $count]
  puts $report [format "  %-34s %8.1f" "insertion (latest register)" $latest]
  puts $report [format "  %-34s %8.1f" "earliest register" $earliest]
  puts $report [format "  %-34s %8.1f" "mean register" $mean]
  puts $report [format "  %-34s %8.1f" "register skew (latest - earliest)" [expr {$latest - $earliest}]]
  if {[llength $srams]} {
    puts $report [format "  %-34s %8s %8s" "SRAM clock pin" arrival offset]
    foreach sram [lsort -index 0 $srams] {
      lassign $sram name arrival
      puts $report [format "  %-34s %8.1f %8.1f" $name $arrival [expr {$arrival - $mean}]]
    }
  }
  puts $report ""

  if {$clock eq "core_clk" && $corner ne "SS"} {
    if {[llength $srams] != 9} {
      lappend verdicts [list 0 "[llength $srams] SRAM clock pins clocked, 9 expected"]
    }
  } elseif {$clock eq "core_clk"} {
    lappend verdicts [list [expr {$latest <= $insertion_limit}] \
      [format "insertion %.1f ps, limit %.0f ps" $latest $insertion_limit]]
    lappend verdicts [list [expr {$latest - $earliest <= $skew_limit}] \
      [format "register skew %.1f ps, limit %.0f ps" [expr {$latest - $earliest}] $skew_limit]]
    if {[llength $srams] != 9} {
      lappend verdicts [list 0 "[llength $srams] SRAM clock pins clocked, 9 expected"]
    }
    foreach sram $srams {
      lassign $sram name arrival
      set offset [expr {$arrival - $mean}]
      lappend verdicts [list [expr {abs($offset - $sram_schedule) <= $schedule_tolerance && abs($offset) <= $offset_limit}] \
        [format "%s offset %.1f ps, schedule %.0f +- %.0f ps" $name $offset $sram_schedule $schedule_tolerance]]
    }
  }
}
foreach verdict $verdicts {
  lassign $verdict passed text
  puts $report "[expr {$passed ? {PASS} : {FAIL}}]  $text"
}
close $report

sta::redirect_file_append_begin $::env(FLOW_REPORT)
report_clock_skew -setup
report_clock_skew -hold
sta::redirect_file_end
puts [exec cat $::env(FLOW_REPORT)]
foreach verdict $verdicts {
  if {![lindex $verdict 0]} {
    exit 1
  }
}
