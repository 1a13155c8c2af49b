# Distance from every register to the farthest cell of its nearest whole spare cluster
# Run as: REACH_DB=9_eco2.odb REACH_LIMIT_UM=20 openroad -no_init -exit scripts/spare_reach.tcl

read_db $::env(REACH_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit [expr {$::env(REACH_LIMIT_UM) * $dbu}]

# Clusters by name, eco2_spare_cNN_*
set clusters {}
set kinds {}
set registers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[regexp {^eco2_spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $centre
    dict lappend kinds $cluster [[$inst getMaster] getName]
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend registers [list [$inst getName] {*}$centre]
  }
}
if {[dict size $clusters] == 0} {
  puts "FAIL  no spare cluster in $::env(REACH_DB)"
  exit 1
}
if {[llength $registers] == 0} {
  puts "FAIL  no register in $::env(REACH_DB)"
  exit 1
}

# A cluster is whole when it has the cells, by kind and number, that most
# clusters have
set sets {}
dict for {name cells} $kinds {
  dict incr sets [lsort $cells]
}
set full [lindex [lsort -stride 2 -index 1 -integer -decreasing $sets] 0]
set whole {}
dict for {name cells} $clusters {
  if {[lsort [dict get $kinds $name]] eq $full} {
    dict set whole $name $cells
  } else {
    puts "note  cluster $name has [llength $cells] cells, not the [llength $full] of a whole cluster, and is not counted"
  }
}
puts "clusters: [dict size $clusters], whole: [dict size $whole] of [llength $full] cells each, registers: [llength $registers]"

set worst ""
set over 0
foreach register $registers {
  lassign $register name x y
  set nearest ""
  dict for {cluster cells} $whole {
    set far 0
    foreach cell $cells {
      lassign $cell cx cy
      set far [expr {max($far, hypot($cx - $x, $cy - $y))}]
    }
    if {$nearest eq "" || $far < [lindex $nearest 0]} {
      set nearest [list $far $cluster]
    }
  }
  lassign $nearest distance cluster
  if {$distance > $limit} {
    incr over
    if {$over <= 20} {
      puts "FAIL  $name is [format %.2f [expr {$distance / $dbu}]] um from the farthest cell of $cluster"
    }
  }
  if {$worst eq "" || $distance > [lindex $worst 0]} {
    set worst [list $distance $name $cluster]
  }
}
lassign $worst distance name cluster
puts "worst: $name, [format %.2f [expr {$distance / $dbu}]] um to the farthest cell of $cluster"
if {$over} {
  puts "FAIL  $over of [llength $registers] registers are over $::env(REACH_LIMIT_UM) um from a whole cluster"
  exit 1
}
puts "PASS  every one of [llength $registers] registers is within $::env(REACH_LIMIT_UM) um of a whole cluster"
