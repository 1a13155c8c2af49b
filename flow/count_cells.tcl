# Instances, flops and area of each plane lane and of the rest

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set units {u_lane0 u_lane1 u_lane2 u_lane3 rest}
foreach unit $units {
  dict set cells $unit 0
  dict set flops $unit 0
  dict set area $unit 0.0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set unit rest
  regexp {^(u_lane[0-3])/} [$inst getName] -> unit
  dict incr cells $unit
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    dict incr flops $unit
  }
  dict set area $unit [expr {[dict get $area $unit] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

puts [format "%-8s %8s %8s %10s" unit cells flops "area um2"]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit $units {
  puts [format "%-8s %8d %8d %10.1f" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $area $unit]]
  incr total_cells [dict get $cells $unit]
  incr total_flops [dict get $flops $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts [format "%-8s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
