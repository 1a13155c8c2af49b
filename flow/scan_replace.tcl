# Scan flop replacement, DFFHQN to SDFH of the same drive and Vt

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan_replace: port scan_en is missing or drives nothing"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  # The flop is rebuilt under its own name on the same nets, since the two
  # masters differ in their pins and odb can only swap between equal ones.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

puts "scan_replace: $swapped flops swapped to SDFH, SE on [$scan_enable getName]"
if {[llength $kept]} {
  puts "scan_replace: [llength $kept] flops have no scan twin and stay out of the chains:"
  foreach line [lsort $kept] {
    puts "  $line"
  }
}
