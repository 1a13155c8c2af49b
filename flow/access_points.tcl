# Access points of named pins and of every pin within ACCESS_RADIUS um of them
# Run as: ACCESS_DB=x.odb ACCESS_PINS="inst/pin ..." [ACCESS_RADIUS=2] openroad -no_init -exit flow/access_points.tcl

read_db $::env(ACCESS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {int([expr {[info exists ::env(ACCESS_RADIUS)] ? $::env(ACCESS_RADIUS) : 2}] * $dbu)}]

# Pins are named with the unescaped instance name, registers also without
# Yosys's cell type
set by_name {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set by_name $name $inst
  if {[regsub {\$_[A-Z0-9_]+_$} $name {} register]} {
    dict set by_name $register $inst
  }
}

proc describe {iterm} {
  set inst [$iterm getInst]
  set points {}
  foreach point [$iterm getPrefAccessPoints] {
    lassign [$point getPoint] x y
    lappend points "($x $y [[$point getLayer] getName])"
  }
  set net [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  set wired [expr {$net ne "NULL" && [$net getWire] ne "NULL"}]
  return [format "%-48s %-26s %-3s %-12s wired %d  %d preferred access points %s" \
    "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName] \
    [$inst getOrient] [join [$inst getLocation] ,] $wired [llength $points] [join $points " "]]
}

foreach pin $::env(ACCESS_PINS) {
  set inst_name [file dirname $pin]
  if {![dict exists $by_name $inst_name]} {
    puts "access: no instance $inst_name"
    continue
  }
  set inst [dict get $by_name $inst_name]
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL"} {
    error "access: $inst_name has no pin [file tail $pin]"
  }
  puts "access: $pin"
  puts "  [describe $iterm]"
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $radius}]
  set y0 [expr {[$box yMin] - $radius}]
  set x1 [expr {[$box xMax] + $radius}]
  set y1 [expr {[$box yMax] + $radius}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] < $x0 || [$other_box xMin] > $x1
        || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
      continue
    }
    set signal_pins [lsearch -all -inline -not [lmap term [$other getITerms] {
      expr {[$term getSigType] eq "SIGNAL" ? $term : ""}}] {}]
    if {[llength $signal_pins] == 0} {
      puts [format "    %-48s %-26s %-3s %s" [string map {\\ {}} [$other getName]] [[$other getMaster] getName] \
        [$other getOrient] [join [$other getLocation] ,]]
    }
    foreach term $signal_pins {
      puts "    [describe $term]"
    }
  }
}
