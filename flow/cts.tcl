# Before the clock tree: wire model, clock entry and SRAM clock pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform models clock wires at 51 ohm/um, close to M2. The tree is
# routed on M4 and above, so we estimate it on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Clock entry
# The core clock mux is moved to the top row next to the core_clk pin, so that
# the tree starts at the north edge's centre. The microcode SRAM lies right
# under the pin, and detailed placement takes the mux to the nearest free site.
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_muxes {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name in {u_core_clk_mux/u_mux u_apb_clk_mux/u_mux}} {
    dict set clock_muxes $name $inst
  }
}
if {[dict size $clock_muxes] != 2} {
  error "cts: the two clock muxes are not both in the netlist"
}
set clock_mux [dict get $clock_muxes u_core_clk_mux/u_mux]
set top_row_y [expr {[[$block getCoreArea] yMax] - [[$clock_mux getMaster] getHeight]}]
$clock_mux setLocation [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}] $top_row_y
detailed_placement
lassign [$clock_mux getLocation] mux_x mux_y
puts [format "cts: core clock mux at %.3f %.3f, core_clk pin at %.3f" \
  [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}] \
  [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]]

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
# before any repair, and checks that each is still one AO22.
dict for {name inst} $clock_muxes {
  $inst setDoNotTouch 0
}
