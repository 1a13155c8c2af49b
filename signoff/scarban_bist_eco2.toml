include = ["signoff/scarban_bist.limits.toml", "signoff/power_sources.toml"]
name = "scarban_bist-eco2"
design = "eco/eco2_design.json"

# A flat block of about 40,000 cells, so every tool gets three times its usual time
patience = 3

# Release 1.2: ECO 2 on release 1.1's routed layout (8_eco1). The RTL, model
# and bench are release 1.0's with eco/eco1.patch and eco/eco2.patch
# applied, in build/eco2/src, and build/eco2/flow holds that RTL's synthesis.
[vars]
work = "flow"
final = "9_eco2"

[files]
synth = "build/eco2/flow/results/asap7/scarban_bist/base/1_2_yosys.v"
odb = "build/$work/results/asap7/scarban_bist/base/$final.odb"
gds = "build/$work/results/asap7/scarban_bist/base/$final.gds"

# The frozen check leaves filler cells out, so the fillers that ECO 2
# removes under its new cells need no exception. make eco2-fillers checks
# that it removed no other. The clock tree's check counts every added
# flip-flop, and the spare flip-flops are excepted by name alone.
[frozen]
start = "build/$work/results/asap7/scarban_bist/base/8_eco1.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["eco2_spare_c*_sdfh*"]
reason = "spare flip-flops of ECO 2, with CLK tied to their cluster's TIELO, so they are on no clock net and the tree is unchanged"


# ECO size against release 1.1's layout of about 41,600 nets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

[[goal]]
figure = "cells_added"
max = 1000

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros with the project's own models
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sram/fakeram7_64x28.v"]

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside reset pins, each into a two-stage reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2"]
modes = ["func"]
reason = "the core's synchronized reset level, read in the APB domain through a two-stage synchronizer as CORE_RESET"

# Handshake and status between core_clk and apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_req", "u_regs.ack", "u_seq.busy", "u_seq.done", "u_seq.stop_fail", "u_seq.stop_toggle"]
reason = "four-phase request and acknowledge, and single-bit status levels and the stop toggle, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_addr", "u_apb.core_wdata", "u_apb.core_strb", "u_apb.core_write"]
reason = "request words held stable while the synchronized request is high; the core captures them only after it has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.err"]
reason = "response words held stable while the acknowledge is high; the bridge takes them only after it has seen the synchronized acknowledge"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis; functional mode holds scan_en and scan_mode low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core tree to the APB tree"

# Condition 5 reading plane 0 alone, and REV reading 0x0101, must not pass.
# Each fault edits an ECO's patch, and the build applies both patches to a
# fresh copy of the sources.
[[fault]]
patch = "eco/faults/cond5_one_plane.patch"
build = "make eco2-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/rev_0101.patch"
build = "make eco2-sources"
fails = "bench"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot*"]
reason = "registers are word aligned, so address bits 1 and 0 are ignored, and the completer does not decode PPROT"
