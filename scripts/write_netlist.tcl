# Gate netlist of a database for the project's own simulations

read_db $::env(OWN_DB)
set block [ord::get_db_block]

# Taps, fill and decap have no function and no simulation model. They are
# removed from the session only, and the database on disk is not written.
set removed 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

write_verilog $::env(OWN_NETLIST)
puts "write_netlist: [llength [$block getInsts]] instances to $::env(OWN_NETLIST), $removed physical-only left out"
