# Scan swap, then the outline frozen with the RTL

source $::env(PROJECT_ROOT)/flow/scan_replace.tcl

# Cell and SRAM area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size
# The outline was frozen with the RTL: it is sized from the routed cell area
# of the first full pass (FINAL_CELL_AREA, set in config.mk) and the SRAMs
# of this netlist, not from the swapped netlist above, which is reported
# beside it. The height is a whole number of 2.16 um steps (8 rows, 45 M4
# tracks), so rows, tracks and SRAM pins all line up with the north edge.
# The width follows at 3:2.
set final_cell_area $::env(FINAL_CELL_AREA)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_needed [expr {($final_cell_area + $macro_area) / $utilization}]
set exact_width [expr {sqrt($core_needed / $aspect)}]
set step 2.16
set core_height [expr {$step * round($exact_width * $aspect / $step)}]
set core_width [expr {0.054 * round($core_height / $aspect / 0.054)}]
set core_area [expr {$core_width * $core_height}]

# The die margin is 8 rows north and south and 1.5 times that east and west,
# so the die keeps the core's 3:2.
set margin_y 2.16
set margin_x 3.24
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts "Outline"
puts [format "  cells after the scan swap  %9.1f um2 (not used)" $cell_area]
puts [format "  cells, frozen final area   %9.1f um2" $final_cell_area]
puts [format "  SRAM macros                %9.1f um2" $macro_area]
puts [format "  core at %.0f%% utilization   %9.1f um2 (%.1f x %.1f um at %.4f)" \
  $::env(CORE_UTILIZATION) $core_needed $exact_width [expr {$exact_width * $aspect}] $aspect]
puts [format "  core on 2.16 um steps      %9.1f um2 (%.2f x %.2f um, %.1f%% utilization)" \
  $core_area $core_width $core_height [expr {100 * ($final_cell_area + $macro_area) / $core_area}]]
puts [format "  die                        %9.1f um2 (%.2f x %.2f um)" \
  [expr {$die_width * $die_height}] $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Clock muxes
# Each clock mux must stay one AO22 on the clock path, so repair never resizes,
# buffers or removes it.
set clock_muxes [get_cells {u_core_clk_mux/u_mux u_apb_clk_mux/u_mux}]
if {[llength $clock_muxes] != 2} {
  error "floorplan: the two clock muxes are not both in the netlist"
}
set_dont_touch $clock_muxes
