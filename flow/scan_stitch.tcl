# Scan chains stitched by location, after placement without pins

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock tree a flop hangs on, found by walking its clock net back through
# clock gates and buffers to one of the clock muxes.
proc clock_tree {net} {
  global tree_of_net
  set name [$net getName]
  if {[info exists tree_of_net($name)]} {
    return $tree_of_net($name)
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "scan_stitch: clock net $name has no driving cell"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  switch -regexp -- [plain_name $inst] {
    {^u_core_clk_mux/u_mux$} { set tree core }
    {^u_apb_clk_mux/u_mux$} { set tree apb }
    default {
      if {[string match ICG* $master]} {
        set tree [clock_tree [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
        set tree [clock_tree [[$inst findITerm A] getNet]]
      } else {
        error "scan_stitch: clock net $name comes from [plain_name $inst] ($master)"
      }
    }
  }
  set tree_of_net($name) $tree
  return $tree
}

# Cells left behind on a net that lost its last load, such as the tie and
# buffer that held a scan output low.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan flops in snake order
# Rows of flops 5.4 um high are walked east and west in turn, core tree first
# and APB tree last, so that only one chain changes tree.
set core [$block getCoreArea]
set row_height [expr {5.4 * $dbu}]
set order {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  set row [expr {int(($y - [$core yMin]) / $row_height)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend order [list [expr {$tree eq "apb"}] $row $along $inst $tree]
}
set order [lsort -integer -index 2 $order]
set order [lsort -integer -index 1 $order]
set order [lsort -integer -index 0 $order]
set flop_count [llength $order]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops for $chain_count chains"
}

# Chains of equal length
set base [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set first 0
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s  %-40s %s" chain flops lockups first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $longer)}]
  set members [lrange $order $first [expr {$first + $length - 1}]]
  incr first $length

  # A synchronizer's first stage must never end a chain, where its output
  # would reach a port.
  set last [expr {$length - 1}]
  for {set tries 0} {[regexp {(^|/)stage1(\[[0-9]+\])?\$} [plain_name [lindex $members $last 3]]]} {incr tries} {
    if {$tries == $last} {
      error "scan_stitch: chain $chain holds nothing but synchronizer first stages"
    }
    set moved [lindex $members $last]
    set members [linsert [lreplace $members $last $last] $last-1 $moved]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }

  # Lockup latches
  # Where the chain passes from one tree to the other, a latch open while the
  # launching clock is low holds the bit for half a period.
  set previous_tree ""
  set chain_lockups 0
  foreach member $members {
    set flop [lindex $member 3]
    set tree [lindex $member 4]
    if {$previous_tree ne "" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
      lassign [$previous_flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [output_net $latch Q]
      incr chain_lockups
    }
    [$flop findITerm SI] connect $source
    set source [output_net $flop QN]
    set previous_tree $tree
    set previous_flop $flop
  }
  incr lockups $chain_lockups

  # Scan output
  set tied [$scan_out getNet]
  $scan_out connect $source
  if {$tied ne "NULL" && $tied ne $source} {
    remove_dangling $tied
  }

  puts $report [format "%-6d %6d %8d  %-40s %s" $chain $length $chain_lockups \
    [plain_name [lindex $members 0 3]] [plain_name [lindex $members end 3]]]
}
close $report
puts "scan_stitch: $flop_count flops in $chain_count chains of $base to [expr {$base + ($longer > 0)}], $lockups lockup latches"
