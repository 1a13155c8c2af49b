# scarban_bist on ASAP7, ORFS settings by stage

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_ROOT

export DESIGN_NAME     = scarban_bist
export DESIGN_NICKNAME = scarban_bist
export PLATFORM        = asap7
export NUM_CORES       = 8

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
SRAM_MACROS = fakeram7_256x32 fakeram_256x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_HOME)/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_HOME)/asap7/lib/NLDM/$(macro).lib)

# Synthesis
REPAIR_DOMAINS ?= 8
# RTL_DIR points at a patched copy for an ECO's resynthesis
RTL_DIR ?= $(PROJECT_ROOT)/rtl
# KIT_MODULES names kit versions of RTL files, read in their place
KIT_MODULES ?=
export VERILOG_FILES           = $(sort $(filter-out $(addprefix $(RTL_DIR)/,$(notdir $(KIT_MODULES))),\
                                   $(wildcard $(RTL_DIR)/*.v)) $(KIT_MODULES))
export VERILOG_TOP_PARAMS      = REPAIR_DOMAINS $(REPAIR_DOMAINS)
export SDC_FILE                = $(PROJECT_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 1250
export SYNTH_HIER_SEPARATOR    = /
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/synth_canonicalize.tcl
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# Floorplan
# ORFS draws a first outline from these, and floorplan.tcl draws the real one
# at the same utilization and height-to-width ratio. The outline is frozen
# with the RTL: FINAL_CELL_AREA is the standard-cell area of the first full
# pass as routed (run p4, 5,750.4 um2, fillers left out), and the SRAMs add
# 3,511.2 um2.
export FINAL_CELL_AREA     = 5750.4
export CORE_UTILIZATION    = 56
export CORE_ASPECT_RATIO   = 0.6667
export CORE_MARGIN         = 2.16
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(PROJECT_ROOT)/flow/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5 M3

# Clock tree
# From here on timing is repaired at SS and FF together. ORFS reads CORNERS in
# every OpenROAD stage, so a rerun of floorplan or placement loads both too.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Read only by 'make views', which writes the typical timing model alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# SLVT tree buffers took the core_clk insertion at SS from 329 ps to 289 ps.
export CTS_BUF_LIST   = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL    = $(PROJECT_ROOT)/flow/cts.tcl

# Repair after the tree
# The stock repair runs before the port budgets know the tree, so it is
# skipped, and post_cts.tcl reads the project's SDC again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/post_cts.tcl
export PROJECT_SDC_FILE       = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Fill
# The platform adds fill and decap cells of every Vt to the list, after this
# file is read, so our list is an override. Decap cells are LVT only, to keep
# SLVT leakage out of the fill. Gaps between SLVT cells still need SLVT
# fillers, or filler_placement stops (DPL-0050).
override FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export FILL_CELLS
