include = ["signoff/scarban_bist.limits.toml", "signoff/power_sources.toml"]
name = "scarban_bist-eco3"
design = "eco/eco3_design.json"

# A flat block of about 40,000 cells, so every tool gets three times its usual time
patience = 3

# Release 1.3: ECO 3 on release 1.2's routed layout (9_eco2). The RTL, model
# and bench are release 1.0's with eco/eco1.patch, eco/eco2.patch and
# eco/eco3.patch applied, in build/eco3/src, and build/eco3/flow holds that
# RTL's synthesis.
[vars]
work = "flow"
final = "10_eco3"

[files]
synth = "build/eco3/flow/results/asap7/scarban_bist/base/1_2_yosys.v"
odb = "build/$work/results/asap7/scarban_bist/base/$final.odb"
gds = "build/$work/results/asap7/scarban_bist/base/$final.gds"

# ECO 3 changes metal layers alone. The frozen check leaves filler cells
# out, and make eco3-fillers checks that every filler of release 1.2 is
# still in place.
[frozen]
start = "build/$work/results/asap7/scarban_bist/base/9_eco2.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]


# ECO size against release 1.2's layout of about 41,800 nets. Sign-off
# counts a cell as added when it gains its first signal net, and the edit
# connects two tie cells that had none (a spare cluster's TIEHI and REV bit
# 0's other tie). The router also reroutes neighbours of the changed nets.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[goal]]
figure = "cells_added"
max = 2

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

# Condition 5 reading plane 0 alone, REV reading 0x0102, and the status
# synchronizers on the APB reset again must not pass. Each fault edits an
# ECO's patch, and the build applies the three patches to a fresh copy of
# the sources.
[[fault]]
patch = "eco/faults/cond5_one_plane.patch"
build = "make eco3-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/rev_0102.patch"
build = "make eco3-sources"
fails = "bench"

[[fault]]
patch = "eco/faults/status_sync_reset.patch"
build = "make eco3-sources"
fails = "bench"

# Map read requests that keep their value through a core reset must not
# pass. This fault edits release 1.0's core registers under the patches.
[[fault]]
patch = "eco/faults/map_request_unreset.patch"
build = "make eco3-sources"
fails = "bench"

# The access sequence must not keep its state through a core reset: one
# kept in START_WAIT would hang every later core-side access. This fault
# edits release 1.0's core registers under the patches.
[[fault]]
patch = "eco/faults/access_state_unreset.patch"
build = "make eco3-sources"
fails = "bench"

# The start pulse to the sequencer must not keep its value through a core
# reset, or the sequencer runs from microcode address 0 when the reset ends
# although no START was accepted. This fault edits release 1.0's core
# registers under the patches.
[[fault]]
patch = "eco/faults/start_pulse_unreset.patch"
build = "make eco3-sources"
fails = "bench"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot*"]
reason = "registers are word aligned, so address bits 1 and 0 are ignored, and the completer does not decode PPROT"
