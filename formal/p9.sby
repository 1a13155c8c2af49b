# Proof 9 (open): equivalence of core registers, sequencer and microcode SRAM against mutant 9 (chip enable stuck at 1), abc pdr with a time-out.
[tasks]
mutant

[options]
mode prove
multiclock on
aigsmt z3
timeout 1400

[engines]
abc scorr; pdr

[script]
read_verilog -sv -formal core_regs.v bist_sequencer.v synchronizer.v clock_gate.v ucode_ram.v ucode_ram_mut.v
read_verilog -sv -formal sram_models.v p9_harness.sv
hierarchy -check -top p9_harness
proc
flatten
# both copies read the same free SRAM word (sram_models.v)
connect -set u_ucode_a.u_macro.read_value ucode_read_value
connect -set u_ucode_b.u_macro.read_value ucode_read_value
# the shift maps of the RTL's part selects carry x bits in their out-of-range arms; make them 0
techmap t:$shiftx
setundef -zero
# every flop and latch of both copies starts at 0, as in the sign-off tool's own mutant proofs
setundef -zero -init
prep -top p9_harness

[files]
rtl/core_regs.v
rtl/bist_sequencer.v
rtl/synchronizer.v
rtl/clock_gate.v
rtl/ucode_ram.v
formal/sram_models.v
formal/p9_harness.sv
ucode_ram_mut.v build/formal/rtl/m9/rtl/ucode_ram.v
