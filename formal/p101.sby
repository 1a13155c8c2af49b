# Proof 101: sequencer and lane 3, original against mutant 101 (must pass) and its one-edge-earlier variant (must fail), by bmc to 200 steps and by pdr.
[tasks]
mutant_bmc mutant bmc
mutant_pdr mutant pdr
variant_bmc variant bmc
variant_pdr variant pdr

[options]
bmc: mode bmc
bmc: depth 200
pdr: mode prove
multiclock on
aigsmt z3
timeout 600
variant: expect fail

[engines]
# ABC first merges the flops that it proves equal in both copies (scorr, by induction), then
# bmc: checks every trace of up to 200 steps (bmc3); pdr: looks for an inductive invariant (pdr)
bmc: abc scorr; bmc3
pdr: abc scorr; pdr

[script]
read_verilog -sv -formal bist_sequencer.v clock_gate.v plane_lane.v plane_lane_mut.v
read_verilog -sv -formal pattern_gen.v compare.v count_stage.v count_ram.v repair_alloc.v map_ram.v
read_verilog -sv -formal sram_models.v p101_harness.sv
hierarchy -check -top p101_harness
proc
flatten
# both copies read the same free SRAM word (sram_models.v)
connect -set u_lane_a.u_count.u_macro.read_value count_read_value
connect -set u_lane_b.u_count.u_macro.read_value count_read_value
connect -set u_lane_a.u_map.u_macro.read_value map_read_value
connect -set u_lane_b.u_map.u_macro.read_value map_read_value
# the allocators' block registers, compared by the harness
connect -set alloc_block_a u_lane_a.u_alloc.block
connect -set alloc_block_b u_lane_b.u_alloc.block
# the shift maps of the RTL's part selects carry x bits in their out-of-range arms; make them 0
techmap t:$shiftx
setundef -zero
# every flop and latch of both copies starts at 0, as in the sign-off tool's own mutant proofs
setundef -zero -init
prep -top p101_harness

[files]
rtl/bist_sequencer.v
rtl/clock_gate.v
rtl/plane_lane.v
rtl/pattern_gen.v
rtl/compare.v
rtl/count_stage.v
rtl/count_ram.v
rtl/repair_alloc.v
rtl/map_ram.v
formal/sram_models.v
formal/p101_harness.sv
mutant: plane_lane_mut.v build/formal/rtl/m101/rtl/plane_lane.v
variant: plane_lane_mut.v build/formal/rtl/m101_early/rtl/plane_lane.v
