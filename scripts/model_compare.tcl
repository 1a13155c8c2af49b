# Port-group slacks of a corner's timing model against the released netlist and SPEF
# Run as: MODEL_SESSION=flat, then model, MODEL_CORNER=slow MODEL_VIEWS=dir MODEL_WORK=dir sta -no_init -exit scripts/model_compare.tcl

set session $::env(MODEL_SESSION)
set corner $::env(MODEL_CORNER)
set views $::env(MODEL_VIEWS)
set work $::env(MODEL_WORK)
set model_lib $views/scarban_bist_$corner.lib
if {[info exists ::env(MODEL_LIB)] && $::env(MODEL_LIB) ne ""} {
  set model_lib $::env(MODEL_LIB)
}
if {$session ni {flat model}} {
  error "model_compare: MODEL_SESSION is '$session', not flat or model"
}
if {$corner ni {slow typical fast}} {
  error "model_compare: MODEL_CORNER is '$corner', not slow, typical or fast"
}
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
file mkdir $work
set result $work/${session}_$corner.txt
file delete -force $result $work/compare_$corner.txt

# Port groups: name, direction, ports, checks timed
set groups {
  page_in     from {pb*_rdata[*]}                        {setup hold}
  page_out    to   {pb*_wdata[*] pb*_wen pb*_ren}        {setup hold}
  command_in  from {arr_ack arr_fail[*]}                 {setup hold}
  command_out to   {arr_req arr_op[*] arr_plane[*] arr_block[*] arr_wl[*]} {setup hold}
  apb_in      from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]} {setup hold}
  apb_out     to   {apb_prdata[*] apb_pready apb_pslverr} {setup hold}
  status      to   {sts_*}                               {setup hold}
  scan_in     from {scan_in[*]}                          {setup}
  scan_out    to   {scan_out[*]}                         {setup}
  resets      from {core_rst_n apb_presetn}              {setup}
}
set ungrouped_ports {core_clk apb_clk scan_clk scan_mode scan_en}

# Causes of the allowed differences
set causes {
  check_derate  "write_timing_model sets the derates aside while it times the input checks, so the setup and hold arcs lack the 5% on the block's clock and data paths"
  output_derate "the clock-to-output arcs keep the arrivals of the derated report_worst_slack that flow/views.tcl runs before write_timing_model, which carry only part of the derate"
  latest_arc    "each output has one clock-to-output arc, taken from the latest arrival, so hold at the top sees the late delay and no early derate"
}

# Allowances
# Group, check, corner, allowed model minus flat slack in ps, and the cause.
# A positive allowance lets the model be optimistic by up to that much, a
# negative one pessimistic. Every other difference must stay within 5 ps.
# The values are the differences on the p7b views, rounded up, plus 3 ps.
set allowances {
  page_in     setup slow     24 check_derate
  page_in     hold  slow     20 check_derate
  page_out    setup slow     11 output_derate
  page_out    hold  slow     53 latest_arc
  command_in  setup slow     21 check_derate
  command_in  hold  slow     21 check_derate
  command_out setup slow     12 output_derate
  command_out hold  slow     50 latest_arc
  apb_in      setup slow     34 check_derate
  apb_in      hold  slow     14 check_derate
  apb_out     hold  slow     45 latest_arc
  status      hold  slow     45 latest_arc
  scan_in     setup slow     24 check_derate
  scan_out    setup slow     13 output_derate
  resets      setup slow     10 check_derate

  page_in     setup typical  19 check_derate
  page_in     hold  typical  16 check_derate
  page_out    setup typical  10 output_derate
  page_out    hold  typical  38 latest_arc
  command_in  setup typical  17 check_derate
  command_in  hold  typical  17 check_derate
  command_out setup typical  11 output_derate
  command_out hold  typical  37 latest_arc
  apb_in      setup typical  25 check_derate
  apb_in      hold  typical  11 check_derate
  apb_out     hold  typical  33 latest_arc
  status      hold  typical  33 latest_arc
  scan_in     setup typical  18 check_derate
  scan_out    setup typical  11 output_derate
  resets      setup typical   8 check_derate

  page_in     setup fast     16 check_derate
  page_in     hold  fast     13 check_derate
  page_out    setup fast     10 output_derate
  page_out    hold  fast     30 latest_arc
  command_in  setup fast     15 check_derate
  command_in  hold  fast     14 check_derate
  command_out setup fast     10 output_derate
  command_out hold  fast     28 latest_arc
  apb_in      setup fast     21 check_derate
  apb_in      hold  fast      9 check_derate
  apb_out     hold  fast     25 latest_arc
  status      hold  fast     25 latest_arc
  scan_in     setup fast     14 check_derate
  scan_out    setup fast     11 output_derate
  resets      setup fast      8 check_derate
}
foreach {group check allowed_corner allowance cause} $allowances {
  if {![dict exists $causes $cause] || $check ni {setup hold} || $allowed_corner ni {slow typical fast}
      || $group ni [lmap {name direction patterns checks} $groups {set name}] || ![string is double -strict $allowance]} {
    error "model_compare: allowance '$group $check $allowed_corner $allowance $cause' does not parse"
  }
}

# Kit libraries of the corner
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach kind {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $nldm/asap7sc7p5t_${kind}_${vt}_${kit_corner}_nldm_2*.lib*]
    if {[llength $found] != 1} {
      error "model_compare: [llength $found] $kind $vt $kit_corner libraries in $nldm"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x28} {
  read_liberty $nldm/$macro.lib
}

# Design
# The model session instantiates the model once under a top with the
# block's own ports, taken from the released netlist's header.
set netlist $views/scarban_bist.v
if {$session eq "flat"} {
  read_verilog $netlist
  link_design scarban_bist
  read_spef $views/scarban_bist.spef
} else {
  read_liberty $model_lib
  set ports {}
  set declarations {}
  set in [open $netlist]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range port]} {
      lappend ports $port
      lappend declarations "  $direction $range$port;"
    } elseif {[llength $ports] > 0 && [string trim $line] ne ""} {
      break
    }
  }
  close $in
  if {[llength $ports] == 0} {
    error "model_compare: no port declarations in $netlist"
  }
  set wrapper $work/wrapper_$corner.v
  set out [open $wrapper w]
  puts $out "// Generated by scripts/model_compare.tcl from [file tail $netlist]"
  puts $out "module scarban_bist_top ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out "  scarban_bist u_block ("
  puts $out [join [lmap port $ports {format "    .%s(%s)" $port $port}] ",\n"]
  puts $out "  );"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design scarban_bist_top
}

# Comparison constraints
# The model SDC's port budgets count from a reference pin inside the block,
# which the model session does not have, so every budget counts from the
# clock at its port instead. -ignore_clock_latency is dropped for the same
# reason: the model carries the block's clock latency inside its arcs, where
# the option cannot take it out, so the flat session counts it as well.
# The model session leaves out the derates. They would reach only the
# clock-to-output arcs, which already carry part of the derate, and never
# the check arcs.
set in [open $views/scarban_bist_model_$corner.sdc]
set sdc_text [read $in]
close $in
set budget_clocks {}
set kept {}
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> var clock]} {
    dict set budget_clocks $var $clock
    continue
  }
  if {$session eq "model" && [regexp {^\s*set_timing_derate\M} $line]} {
    continue
  }
  regsub -all {\s-ignore_clock_latency\M} $line {} line
  dict for {var clock} $budget_clocks {
    set line [string map [list "\{*\}\$$var" "-clock $clock"] $line]
  }
  if {![regexp {^\s*#} $line] && [regexp {at_mean_arrival|reference_pin|\{\*\}\$} $line]} {
    error "model_compare: line left with a reference budget: $line"
  }
  lappend kept $line
}
if {[dict size $budget_clocks] == 0} {
  error "model_compare: no at_mean_arrival budgets in scarban_bist_model_$corner.sdc"
}
set sdc $work/${session}_$corner.sdc
set out [open $sdc w]
puts $out "# Generated by scripts/model_compare.tcl from scarban_bist_model_$corner.sdc"
puts $out [join $kept \n]
close $out
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Every data port in exactly one group
set grouped {}
foreach {name direction patterns checks} $groups {
  set group_ports [get_ports $patterns]
  if {[llength $group_ports] == 0} {
    error "model_compare: group $name matches no port"
  }
  foreach port $group_ports {
    lappend grouped [get_full_name $port]
  }
}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set count [llength [lsearch -all -exact $grouped $port_name]]
  if {$port_name ni $ungrouped_ports && $count != 1} {
    error "model_compare: port $port_name is in $count groups"
  }
}

# Worst slack per group and check
proc worst_slack {direction ports delay} {
  set worst ""
  foreach path [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

set lines {}
foreach {name direction patterns checks} $groups {
  set group_ports [get_ports $patterns]
  lappend lines "$name setup [worst_slack $direction $group_ports max]"
  lappend lines "$name hold [worst_slack $direction $group_ports min]"
}
set out [open $result.part w]
puts $out [join $lines \n]
close $out
file rename -force $result.part $result
puts "model_compare: $session session at $corner written to $result"
if {$session eq "flat"} {
  exit 0
}

# Comparison with the flat session
proc read_slacks {file} {
  set slacks {}
  set in [open $file]
  foreach line [split [string trim [read $in]] \n] {
    if {[llength $line] != 3} {
      error "model_compare: unparsed line '$line' in $file"
    }
    dict set slacks [lindex $line 0],[lindex $line 1] [lindex $line 2]
  }
  close $in
  return $slacks
}
set flat_file $work/flat_$corner.txt
if {![file exists $flat_file]} {
  error "model_compare: no flat session results at $flat_file"
}
set flat [read_slacks $flat_file]
set model [read_slacks $result]

set limit 5.0
set failed 0
set rows {}
set used_causes {}
foreach {name direction patterns checks} $groups {
  foreach check {setup hold} {
    set key $name,$check
    set flat_slack [expr {[dict exists $flat $key] ? [dict get $flat $key] : "missing"}]
    set model_slack [expr {[dict exists $model $key] ? [dict get $model $key] : "missing"}]
    set allowed 0
    set cause -
    set shown -
    foreach {group kind allowed_corner allowance reason} $allowances {
      if {$group eq $name && $kind eq $check && $allowed_corner eq $corner} {
        set allowed $allowance
        set shown $allowance
        set cause $reason
        dict set used_causes $reason 1
      }
    }
    set difference -
    if {$check ni $checks} {
      set ok [expr {$flat_slack eq "none" && $model_slack eq "none"}]
    } elseif {![string is double -strict $flat_slack] || ![string is double -strict $model_slack]} {
      set ok 0
    } else {
      set difference [format %.2f [expr {$model_slack - $flat_slack}]]
      set ok [expr {$difference >= min(-$limit, $allowed) && $difference <= max($limit, $allowed)}]
    }
    if {!$ok} {
      incr failed
    }
    lappend rows [format "%-4s  %-8s %-12s %-6s %10s %10s %8s %7s  %s" [expr {$ok ? "PASS" : "FAIL"}] \
      $corner $name $check $flat_slack $model_slack $difference $shown $cause]
  }
}

set report {}
lappend report [format "%-4s  %-8s %-12s %-6s %10s %10s %8s %7s  %s" "" corner group check flat model diff allowed cause]
lappend report {*}$rows
foreach cause [dict keys $used_causes] {
  lappend report "cause $cause: [dict get $causes $cause]"
}
lappend report "model_compare $corner: [llength $rows] rows, $failed failed, [file tail $model_lib] against the flat netlist and SPEF (ps)"
set out [open $work/compare_$corner.txt w]
puts $out [join $report \n]
close $out
puts [join $report \n]
if {$failed > 0} {
  exit 1
}
