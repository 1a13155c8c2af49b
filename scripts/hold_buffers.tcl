# Hold buffers by place and by the sign-off setting that needs them

set settings {func_slow func_fast shift_slow shift_fast}
set classes {scan page_buffer command_port sram apb crossing other}
set class_titles {scan "scan chain" page_buffer "page-buffer inputs" command_port "command-port inputs"
  sram "SRAM inputs" apb "APB side" crossing "APB and core crossings" other "core, register to register"}

set tree_of_net {}
set endpoints_of_net {}
set sources_of_net {}

proc hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [string map {\\ {}} [$inst getName]]]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc unit_of {name} {
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}

proc port_group {name} {
  foreach {pattern group} {pb*_rdata* page_buffer arr_ack command_port arr_fail* command_port
      scan_in* scan scan_out* scan apb_* apb sts_* apb pb* page_buffer arr_* command_port} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

# Clock tree of a register
# The clock pin is followed up through tree buffers and clock gates to one of
# the two clock muxes.
proc clock_tree {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$net ne "NULL" && $level < 64} {incr level} {
    if {[dict exists $::tree_of_net $net]} {
      return [dict get $::tree_of_net $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -- [plain_name $inst] {
      u_core_clk_mux/u_mux { dict set ::tree_of_net $net core; return core }
      u_apb_clk_mux/u_mux { dict set ::tree_of_net $net apb; return apb }
    }
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return unknown
}

proc sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

# Endpoints reached from a net
# Each endpoint is a kind (si, d, sram, port), a group (unit, clock tree or
# port group) and a name. Combinational cells are passed through, and every
# net's answer is kept.
proc net_endpoints {net} {
  if {[dict exists $::endpoints_of_net $net]} {
    return [dict get $::endpoints_of_net $net]
  }
  dict set ::endpoints_of_net $net {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set name "[plain_name $inst]/$pin"
    if {[$master isBlock]} {
      dict set found [list sram [unit_of $name] $name] 1
    } elseif {[sequential $master]} {
      if {$pin eq "SI" || [string match scan_lockup_* [plain_name $inst]]} {
        dict set found [list si [clock_tree [$inst findITerm CLK]] $name] 1
      } elseif {$pin in {D ENA}} {
        dict set found [list d "[clock_tree [$inst findITerm CLK]] [unit_of $name]" $name] 1
      } else {
        dict set found [list unknown $pin $name] 1
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach endpoint [net_endpoints [$output getNet]] {
            dict set found $endpoint 1
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set found [list port [port_group [$bterm getName]] [$bterm getName]] 1
    }
  }
  set endpoints [dict keys $found]
  dict set ::endpoints_of_net $net $endpoints
  return $endpoints
}

# Start of a chain
# Input buffers and inverters are passed back to the port or the cell that
# launches the data.
proc chain_start {net} {
  for {set level 0} {$level < 16} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [port_group [$bterm getName]] [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none "" [$net getName]]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set name "[plain_name $inst]/[[$driver getMTerm] getName]"
    if {[sequential $master]} {
      return [list register [clock_tree [$inst findITerm CLK]] $name]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]] || [$inst findITerm A] eq "NULL"} {
      return [list cell [unit_of $name] $name]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list cell "" [$net getName]]
}

# Sources of a net
# Ports by group and registers by clock tree, found back through
# combinational cells
proc net_sources {net} {
  if {[dict exists $::sources_of_net $net]} {
    return [dict get $::sources_of_net $net]
  }
  dict set ::sources_of_net $net {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set found "port [port_group [$bterm getName]]" 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set found "sram" 1
    } elseif {[sequential $master]} {
      dict set found "register [clock_tree [$inst findITerm CLK]]" 1
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach source [net_sources [$input getNet]] {
            dict set found $source 1
          }
        }
      }
    }
  }
  set sources [dict keys $found]
  dict set ::sources_of_net $net $sources
  return $sources
}

proc classify {start sources endpoints} {
  lassign $start start_kind start_group start_name
  set kinds {}
  set groups {}
  foreach endpoint $endpoints {
    lassign $endpoint kind group name
    dict set kinds $kind 1
    dict set groups "$kind $group" 1
  }
  if {[dict exists $kinds unknown] || ![llength $endpoints]} {
    return ""
  }
  if {[dict exists $kinds si] || [dict exists $groups "port scan"] || ($start_kind eq "port" && $start_group eq "scan")} {
    return scan
  }
  if {[dict exists $kinds sram]} {
    return sram
  }
  if {$start_kind eq "port" && $start_group in {page_buffer command_port apb}} {
    return $start_group
  }
  foreach group {page_buffer command_port apb} {
    if {"port $group" in $sources} {
      return $group
    }
  }
  foreach group {page_buffer command_port apb} {
    if {[dict exists $groups "port $group"]} {
      return $group
    }
  }
  set trees {}
  foreach key [dict keys $groups "d *"] {
    dict set trees [lindex $key 1] 1
  }
  set source_trees [lmap source $sources { expr {[lindex $source 0] eq "register" ? [lindex $source 1] : [continue]} }]
  if {[llength $source_trees] && [dict size $trees] && ![llength [lmap tree $source_trees { expr {[dict exists $trees $tree] ? 1 : [continue]} }]]} {
    return crossing
  }
  if {[dict exists $trees apb]} {
    return apb
  }
  if {[dict exists $trees core]} {
    set units [lsort -unique [lmap key [dict keys $groups "d core *"] { lindex $key 2 }]]
    return [list other [expr {[llength $units] == 1 ? [lindex $units 0] : "several units"}]]
  }
  return ""
}

proc number {value} {
  return [expr {[string is double -strict $value] && $value == $value && abs($value) < 1e6}]
}

if {![info exists ::env(HOLD_MERGE)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set mode $::env(FLOW_MODE)
  set corner $::env(FLOW_CORNER)
  set corner_tag [dict get {slow SS fast FF} $corner]
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner_tag}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
  foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_db $::env(FLOW_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Chains
  # A chain is every hold buffer reached from one head through hold buffers
  # alone. Its outputs are the buffer pins that drive anything else.
  set cell_area 0.0
  set chains {}
  set head_of {}
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![hold_buffer $inst]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [hold_buffer [$driver getInst]]} {
      continue
    }
    lappend pending $inst
  }
  foreach head $pending {
    set members {}
    set outputs {}
    set area 0.0
    set queue [list $head]
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend members [plain_name $inst]
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      set net [[$inst findITerm Y] getNet]
      set drives_other [expr {[llength [$net getBTerms]] > 0}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[hold_buffer [$iterm getInst]]} {
          lappend queue [$iterm getInst]
        } else {
          set drives_other 1
        }
      }
      if {$drives_other} {
        lappend outputs $inst
      }
    }
    set endpoints {}
    foreach inst $outputs {
      lappend endpoints {*}[net_endpoints [[$inst findITerm Y] getNet]]
    }
    set endpoints [lsort -unique $endpoints]
    set start [chain_start [[$head findITerm A] getNet]]
    set class [classify $start [net_sources [[$head findITerm A] getNet]] $endpoints]
    if {$class eq ""} {
      error "hold_buffers: chain at [plain_name $head] is not classified, start $start, endpoints [lrange $endpoints 0 3]"
    }
    dict set chains [plain_name $head] [dict create head $head outputs $outputs members $members \
      area $area start $start endpoints $endpoints class $class]
  }
  set buffer_count [tcl::mathop::+ 0 {*}[lmap {name chain} $chains { llength [dict get $chain members] }]]
  if {$buffer_count == 0} {
    error "hold_buffers: no hold buffers in $::env(FLOW_DB)"
  }

  # Constraints
  # As in flow/route_report.tcl, shift holds the scan flops' SE pins at 1
  # instead of the scan_en port, because OpenSTA passes no clock edge through
  # an ICG whose SE is held at 1.
  set sdc constraints/$mode.sdc
  if {$mode eq "shift"} {
    set port_case {set_case_analysis 1 [get_ports scan_en]}
    set flop_case {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]}
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[string first $port_case $text] < 0} {
      error "hold_buffers: $sdc no longer holds scan_en by '$port_case'"
    }
    set sdc $::env(FLOW_SDC_COPY)
    set file [open $sdc w]
    puts -nonewline $file [string map [list $port_case $flop_case] $text]
    close $file
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  source $platform/setRC.tcl
  read_spef $::env(FLOW_SPEF)

  # Slack without each chain
  # The chain's delay on each edge is the earliest arrival at its output less
  # the earliest arrival at its head's input, and it comes off the hold slack
  # through the output on the same edge. Removing the chain also unloads its
  # driver, which this leaves out.
  set records [open $::env(HOLD_RECORDS) w]
  puts $records [format "session %s %s %s %.3f %d %d" $mode $corner [file tail $::env(FLOW_DB)] $cell_area $buffer_count [dict size $chains]]
  set head_pin_of {}
  dict for {name chain} $chains {
    set head_pin [sta::find_pin "[[dict get $chain head] getName]/A"]
    set worst INF
    set worst_with INF
    set delay_min INF
    foreach inst [dict get $chain outputs] {
      set pin [sta::find_pin "[$inst getName]/Y"]
      foreach edge {rise fall} {
        set slack [get_property $pin slack_min_$edge]
        set arrival [get_property $pin arrival_min_$edge]
        set head_arrival [get_property $head_pin arrival_min_$edge]
        if {![number $slack] || ![number $arrival] || ![number $head_arrival]} {
          continue
        }
        set delay [expr {$arrival - $head_arrival}]
        set without [expr {$slack - $delay}]
        if {$worst eq "INF" || $without < $worst} {
          set worst $without
        }
        if {$worst_with eq "INF" || $slack < $worst_with} {
          set worst_with $slack
        }
        if {$delay_min eq "INF" || $delay < $delay_min} {
          set delay_min $delay
        }
      }
    }
    dict set chains $name own $worst
    dict set chains $name with $worst_with
    dict set chains $name delay $delay_min
  }

  # Slack with every hold buffer taken out
  # Chains in series on one path cover for each other, so a chain can look
  # spare on its own delay while the path needs all but one of them. Every
  # hold buffer's cell delay is therefore set to 0 and the slack through each
  # chain read again. The wires between the buffers stay.
  foreach inst [$block getInsts] {
    if {[hold_buffer $inst]} {
      sta::set_assigned_delay -cell -from [sta::find_pin "[$inst getName]/A"] -to [sta::find_pin "[$inst getName]/Y"] 0
    }
  }
  dict for {name chain} $chains {
    set worst_all INF
    foreach inst [dict get $chain outputs] {
      set slack [get_property [sta::find_pin "[$inst getName]/Y"] slack_min]
      if {[number $slack] && ($worst_all eq "INF" || $slack < $worst_all)} {
        set worst_all $slack
      }
    }
    lassign [dict get $chain class] class unit
    set endpoint [lindex [dict get $chain endpoints] 0 2]
    set figures [lmap key {own with delay} { dict get $chain $key }]
    lappend figures $worst_all
    puts $records [format "chain %s %d %.4f %s %s %s %s %s %s %s %s" $name [llength [dict get $chain members]] \
      [dict get $chain area] $class [expr {$unit eq "" ? "-" : [string map {" " _} $unit]}] \
      {*}[lmap figure $figures { expr {[number $figure] ? [format %.2f $figure] : "INF"} }] \
      [lindex [dict get $chain start] 2] $endpoint]
  }
  puts $records "end [dict size $chains]"
  close $records
  puts [format "hold_buffers: %s %s, %d hold buffers in %d chains, records in %s" $mode $corner \
    $buffer_count [dict size $chains] $::env(HOLD_RECORDS)]
  exit 0
}

# Table from every session's records
set chains {}
set cell_area ""
set seen {}
foreach path $::env(HOLD_MERGE) {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  lassign [lindex $lines 0] tag mode corner db area count chain_count
  if {$tag ne "session" || "${mode}_$corner" ni $settings} {
    error "hold_buffers: $path has no session line"
  }
  if {[lindex $lines end] ne "end $chain_count"} {
    error "hold_buffers: $path ends early"
  }
  if {$cell_area ne "" && ($area != $cell_area || $chain_count != [dict size $chains])} {
    error "hold_buffers: $path is from another database"
  }
  set cell_area $area
  set setting ${mode}_$corner
  dict set seen $setting 1
  foreach line [lrange $lines 1 end-1] {
    if {[llength $line] != 12 || [lindex $line 0] ne "chain"} {
      error "hold_buffers: $path: line not understood: $line"
    }
    lassign $line tag name buffers area class unit own with delay all start endpoint
    if {[dict exists $chains $name] && [dict get $chains $name class] ne "$class $unit"} {
      error "hold_buffers: $name is $class in $path and [dict get $chains $name class] before"
    }
    dict set chains $name class "$class $unit"
    dict set chains $name buffers $buffers
    dict set chains $name area $area
    dict set chains $name start $start
    dict set chains $name endpoint $endpoint
    dict set chains $name own $setting $own
    dict set chains $name all $setting $all
  }
}
foreach setting $settings {
  if {![dict exists $seen $setting]} {
    error "hold_buffers: no records for $setting"
  }
}

# Sums by class, and by unit for the core's own paths
# A key is class.estimate.threshold.setting, and its value buffers and area.
set rows {}
proc add {key buffers area} {
  lassign [expr {[dict exists $::rows $key] ? [dict get $::rows $key] : {0 0.0}}] count sum
  dict set ::rows $key [list [expr {$count + $buffers}] [expr {$sum + $area}]]
}
dict for {name chain} $chains {
  lassign [dict get $chain class] class unit
  set buffers [dict get $chain buffers]
  set area [dict get $chain area]
  set keys [list total $class]
  if {$class eq "other"} {
    lappend keys "other $unit"
  }
  foreach key $keys {
    add $key.chains 1 0
    add $key.buffers $buffers $area
    foreach estimate {all own} {
      foreach threshold {0 10} {
        set needed_by 0
        foreach setting $settings {
          set without [dict get $chain $estimate $setting]
          if {$without ne "INF" && $without < $threshold} {
            add $key.$estimate.$threshold.$setting $buffers $area
            incr needed_by
          }
        }
        if {!$needed_by} {
          add $key.$estimate.$threshold.none $buffers $area
        }
      }
    }
  }
}
proc count {key} {
  return [expr {[dict exists $::rows $key] ? [lindex [dict get $::rows $key] 0] : 0}]
}
proc area {key} {
  return [format %.1f [expr {[dict exists $::rows $key] ? [lindex [dict get $::rows $key] 1] : 0.0}]]
}

set row_keys {}
foreach class $classes {
  if {[dict exists $rows $class.chains]} {
    lappend row_keys $class
    if {$class eq "other"} {
      lappend row_keys {*}[lsort [lmap key [dict keys $rows "other *.chains"] { string range $key 0 end-7 }]]
    }
  }
}
lappend row_keys total
proc row_title {key} {
  if {[string match "other *" $key]} {
    return "other, [lindex $key 1]"
  }
  return [expr {$key eq "total" ? "total" : [dict get $::class_titles $key]}]
}

# Tables: the estimate, its threshold, and a row for each class
set tables {}
foreach {estimate threshold} {all 0 all 10 own 0 own 10} {
  set table {}
  foreach key $row_keys {
    set row [list [row_title $key] [count $key.chains] [count $key.buffers] [area $key.buffers]]
    foreach setting $settings {
      lappend row [count $key.$estimate.$threshold.$setting]
    }
    lappend row [count $key.$estimate.$threshold.none] [area $key.$estimate.$threshold.none]
    lappend table $row
  }
  lappend tables [list $estimate $threshold $table]
}

set estimate_titles {all "every hold buffer taken out" own "the chain's own delay taken out"}
set total_area [area total.buffers]
puts [format "hold_buffers: %d hold buffers in %d chains, %.1f um2, %.2f%% of %.1f um2 standard-cell area" \
  [count total.buffers] [count total.chains] $total_area [expr {100 * $total_area / $cell_area}] $cell_area]
set line_format "%-28s %6s %7s %7s %8s %8s %8s %8s %7s %7s"
foreach entry $tables {
  lassign $entry estimate threshold table
  puts ""
  puts "Hold buffers needed, slack below $threshold ps with [dict get $estimate_titles $estimate]"
  puts [format $line_format class chains buffers um2 func_SS func_FF shift_SS shift_FF none none_um2]
  foreach row $table {
    puts [format $line_format {*}$row]
  }
}

# Examples of chains that no setting needs
set spare {}
dict for {name chain} $chains {
  set worst INF
  foreach setting $settings {
    set without [dict get $chain all $setting]
    if {$without ne "INF" && ($worst eq "INF" || $without < $worst)} {
      set worst $without
    }
  }
  if {$worst eq "INF" || $worst >= 10} {
    lappend spare [list $worst [dict get $chain buffers] $name [lindex [dict get $chain class] 0] [dict get $chain start] [dict get $chain endpoint]]
  }
}
puts ""
puts "Chains that no setting needs at +10 ps with every hold buffer out, least slack first"
puts "(worst slack without them, buffers, head, class, start, endpoint)"
foreach entry [lrange [lsort -real -index 0 [lmap entry $spare { lreplace $entry 0 0 [string map {INF 1e9} [lindex $entry 0]] }]] 0 9] {
  puts "  [string map {1e9 INF} $entry]"
}

# reStructuredText excerpt
set file [open $::env(HOLD_RST) w]
puts $file "Hold buffers by class and setting"
puts $file "---------------------------------"
puts $file ""
puts $file [format "The layout (%s) has %d hold buffers in %d chains, %.1f um2 or %.2f%% of the %.1f um2" \
  $db [count total.buffers] [count total.chains] $total_area [expr {100 * $total_area / $cell_area}] $cell_area]
puts $file "standard-cell area. A chain is the set of hold buffers reached from one head through hold buffers"
puts $file "alone. It is needed in a setting when the hold slack through its output, with the delay taken out,"
puts $file "is below the threshold. Each setting is one OpenROAD session of one mode's SDC at one corner with"
puts $file "the SPEF. The first two tables take every hold buffer's cell delay out at once, which is fair to"
puts $file "chains in series on one path. The last two take out only the chain's own earliest delay, so a chain"
puts $file "that shares its path with others can look spare there while the path still needs most of them."
puts $file "Cells give buffers, and the last column the area of the buffers that no setting needs."
foreach entry $tables {
  lassign $entry estimate threshold table
  puts $file ""
  puts $file ".. list-table:: Slack below $threshold ps with [dict get $estimate_titles $estimate]"
  puts $file "   :header-rows: 1"
  puts $file ""
  set rst_rows [linsert $table 0 {class chains buffers "area (um2)" "func SS" "func FF" "shift SS" "shift FF" "in none" "in none (um2)"}]
  foreach row $rst_rows {
    set first 1
    foreach cell $row {
      puts $file "   [expr {$first ? "*" : " "}] - $cell"
      set first 0
    }
  }
}
close $file
puts ""
puts "hold_buffers: table written to $::env(HOLD_RST)"
