# Before the clock tree: wire model, SRAM clock pins and clock muxes

set block [ord::get_db_block]

# The platform models clock wires at 51 ohm/um, close to M2. The tree is
# routed on M4 and above, so we estimate it on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers. Their clock pins are taken off the net here, and
# post_cts.tcl hangs them on the register tree.
set core_clock [$block findNet core_clock]
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $core_clock} {
    error "cts: [$inst getName] clk is not on core_clock"
  }
  $pin disconnect
  incr released
}
if {$released != 9} {
  error "cts: $released SRAM clock pins found, 9 expected"
}
puts "cts: $released SRAM clock pins released from core_clock"

# Clock muxes
# The tree builder buffers scan_clk ahead of both muxes, which means
# disconnecting their A1 pins, and it stops on a dont_touch instance (ODB-0370).
# The muxes are released for the tree alone. post_cts.tcl holds them again
# before any repair, and checks that each is still one AO22. Note that the
# tree builder also moves each released mux as the root of its tree (the core
# clock mux to the middle of the core), so core_clk runs on the port's own
# net from the north edge to the mux.
set clock_muxes {}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] in {u_core_clk_mux/u_mux u_apb_clk_mux/u_mux}} {
    lappend clock_muxes $inst
  }
}
if {[llength $clock_muxes] != 2} {
  error "cts: the two clock muxes are not both in the netlist"
}
foreach inst $clock_muxes {
  $inst setDoNotTouch 0
}
