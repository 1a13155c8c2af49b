# Proof 109: APB bridge and core registers, original against mutant 109 (must pass) and its word-4 variant (must fail), by bmc to 200 steps and by pdr.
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
read_verilog -sv -formal apb_bridge.v synchronizer.v clock_gate.v core_regs.v core_regs_mut.v p109_miter.sv
hierarchy -check -top p109_miter
proc
flatten
# the shift maps of the RTL's part selects carry x bits in their out-of-range arms; make them 0
techmap t:$shiftx
setundef -zero
# every flop and latch of both copies starts at 0, as in the sign-off tool's own mutant proofs
setundef -zero -init
prep -top p109_miter

[files]
rtl/apb_bridge.v
rtl/synchronizer.v
rtl/clock_gate.v
rtl/core_regs.v
formal/p109_miter.sv
mutant: core_regs_mut.v build/formal/rtl/m109/rtl/core_regs.v
variant: core_regs_mut.v build/formal/rtl/m109_word4/rtl/core_regs.v
