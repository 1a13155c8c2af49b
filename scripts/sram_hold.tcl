# Worst input hold slack at each SRAM, one corner a session
# Run as: FLOW_DB=6_final.odb FLOW_SPEF=6_final.spef CORNER=SS openroad -no_init -exit scripts/sram_hold.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

read_db $::env(FLOW_DB)
foreach lib [glob $platform/lib/NLDM/*_LVT_${corner}_*.lib* $platform/lib/NLDM/*_SLVT_${corner}_*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_spef $::env(FLOW_SPEF)
source constraints/func.sdc
set_propagated_clock [all_clocks]

foreach inst [get_cells -hierarchical *u_macro] {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin name] eq "clk"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "sram_hold: no timed input on [get_full_name $inst]"
  }
  puts [format "%s  %-24s  hold slack %6.1f ps" $corner [get_full_name $inst] $worst]
}
