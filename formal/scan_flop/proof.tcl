# D has no effect on an SDFH scan flop while SE is high
# From equal states, two flops on one SI stay equal for any D when SE is held
# at SCAN_EN. Induction proves it for 1 and must find a counterexample for 0.
yosys -import
foreach cell {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L} {
  design -reset
  read_liberty -ignore_miss_func $::env(SCAN_FLOP_LIB)
  read_verilog -DCELL=$cell $::env(PROJECT_ROOT)/formal/scan_flop/scan_flop_pair.v
  hierarchy -top scan_flop_pair
  flatten
  opt_clean
  select -assert-count 2 {t:$_DFF_P_}
  sat -tempinduct -prove same 1 -set scan_en $::env(SCAN_EN) -set-init-zero -show-inputs -verify
  log "scan_flop: $cell proved with SE at $::env(SCAN_EN)"
}
