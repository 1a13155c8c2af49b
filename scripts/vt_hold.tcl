# SLVT share of instances and hold-buffer share of standard-cell area

read_db $::env(OWN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells with a function. Taps, fill, decap and the SRAMs are not
# counted, in the instances or in the area.
set cells 0
set slvt_cells 0
set area 0.0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    continue
  }
  set master_name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt_cells
  }

  # repair_timing names its hold buffers hold<N>, under the module of the net
  # it splits (u_lane0/hold1234) or at the top
  if {[regexp {(^|/)hold[0-9]+$} [string map {\\ {}} [$inst getName]]] && [regexp {^(BUF|HB)} $master_name]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} {
  error "vt_hold: no standard cells in $::env(OWN_DB)"
}

set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set hold_share [expr {100.0 * $hold_area / $area}]
puts [format "vt_hold: %d standard cells, %.1f um2, in %s" $cells $area $::env(OWN_DB)]
puts [format "FIGURE slvt_instance_percent %.2f" $slvt_share]
puts [format "FIGURE hold_buffer_area_percent %.2f" $hold_share]

# The specification's limits
set slvt_limit 32.0
set hold_limit 8.0
set slvt_ok [expr {$slvt_share <= $slvt_limit}]
set hold_ok [expr {$hold_share < $hold_limit}]
puts [format "%s  SLVT share %.2f%% (%d of %d instances), limit %.0f%% at most" \
  [expr {$slvt_ok ? "PASS" : "FAIL"}] $slvt_share $slvt_cells $cells $slvt_limit]
puts [format "%s  hold buffers %.2f%% of area (%d, %.1f um2), limit under %.0f%%" \
  [expr {$hold_ok ? "PASS" : "FAIL"}] $hold_share $hold_buffers $hold_area $hold_limit]
if {!$slvt_ok || !$hold_ok} {
  exit 1
}
