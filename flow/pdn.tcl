# Supply grid up to M7

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# global_connect passes over dont_touch cells, so the clock muxes are released
# while their supply pins are joined.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, under the kit's spacing, so the cuts of
# every M6 to M7 via are spread to a 78 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM rails
# The M5 straps of the core grid run over the SRAMs, and their M4 rails join
# them here.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2 2 2 2} -default
add_pdn_connect -grid sram -layers {M4 M5}
