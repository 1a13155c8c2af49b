# Scarban-BIST build and sign-off targets
SHELL := /bin/bash
ROOT := $(CURDIR)
SIGNOFF_CONFIG := signoff/scarban_bist.toml
SIGNOFF_ECO1 := signoff/scarban_bist_eco1.toml
SIGNOFF_ECO2 := signoff/scarban_bist_eco2.toml
SIGNOFF_ECO3 := signoff/scarban_bist_eco3.toml

.PHONY: all bench function function-placed early ci picture place-gate place-gate-fault power-sources signoff proofs \
	signoff-1.0 signoff-1.1 signoff-1.2 own-checks-released

all: place

# Bench, design rules, coverage and mutants on the RTL alone: release 1.3,
# eco/eco1.patch, eco/eco2.patch and eco/eco3.patch applied to a copy of
# release 1.0's sources
bench: eco3-sources
	signoff run $(SIGNOFF_ECO3) --only lock,design,bench --out build/signoff/bench

function: eco3-sources
	signoff run $(SIGNOFF_ECO3) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The locked goals need the bench's figures and a layout's areas in one run,
# so CI judges them with release 1.0's placed database standing in for the
# final one, and release 1.0's bench.
function-placed:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,goals,placement \
	  -D final=3_place --out build/signoff/function_placed

include flow/flow.mk

# Layout picture of the placed design, for runs/
picture:
	mkdir -p build/picture
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def build/picture/place.def' > build/picture/write_def.tcl
	openroad -no_init -exit build/picture/write_def.tcl
	klayout -zz -rd def=build/picture/place.def -rd png=runs/place.png -r scripts/layout_picture.py

# Placed-database gate: SDC names, bounded endpoints, legal macros, supplies
place-gate:
	FLOW_MODE=func FLOW_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit scripts/place_gate.tcl

# The gate must fail on an SDC line that names a port the design lacks
place-gate-fault:
	mkdir -p build/gate_fault
	cp constraints/func.sdc build/gate_fault/func.sdc
	echo 'set_input_delay 100 -clock core_clk [get_ports pb9_rdata*]' >> build/gate_fault/func.sdc
	if FLOW_SDC=build/gate_fault/func.sdc FLOW_MODE=func FLOW_DB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -no_init -exit scripts/place_gate.tcl > build/gate_fault/gate.log 2>&1; \
	  then cat build/gate_fault/gate.log; echo "place_gate passed an SDC name that matches nothing"; exit 1; fi
	grep '^FAIL  sdc func: get_ports pb9_rdata\* matches nothing' build/gate_fault/gate.log

# Constraints and taps on the placed database, every mode and corner
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Continuous integration: flow through placement, then bench, mutants and
# goals, then the gates on the placed database
ci: place function bench-d16 bench-d16-fault function-placed place-gate place-gate-fault early check-floorplan check-floorplan-fault own-checks-fault \
  scan-flop-proof
include scripts/own.mk
include formal/formal.mk
include scripts/handoff.mk scripts/models.mk scripts/pinmap.mk

# Die-grid feed points for sign-off's IR-drop analysis (DR-13)
power-sources:
	FLOW_DB=$(FLOW_RESULTS)/3_place.odb OUT=signoff/power_sources.toml openroad -no_init -exit scripts/power_sources.tcl

# Full rebuild and sign-off of release 1.3: synthesis to GDS of release
# 1.0, its ECO round (7_eco, release 1.0's layout), ECO 1 on that layout
# (8_eco1, release 1.1), ECO 2 on release 1.1 (9_eco2, release 1.2), ECO 3
# on release 1.2 (10_eco3), the project's own checks on it, each also on its
# damaged copy where it must fail, then every sign-off check of
# scarban_bist-eco3. Own checks that miss do not stop the sign-off run, but
# make still fails at the end. SIGNOFF_FLAGS passes options to the sign-off
# run, such as --release for the release bars.
SIGNOFF_FLAGS ?=

signoff: final
	$(MAKE) eco
	$(MAKE) eco1
	$(MAKE) eco2
	$(MAKE) eco3-synth
	$(MAKE) eco3
	status=0; \
	$(MAKE) own-checks-released || status=1; \
	$(MAKE) eco3-report || status=1; \
	$(MAKE) eco3-fillers || status=1; \
	$(MAKE) eco3-fillers-fault || status=1; \
	$(MAKE) spare-reach || status=1; \
	$(MAKE) spare-reach-fault || status=1; \
	$(MAKE) rev-ties || status=1; \
	$(MAKE) rev-ties-fault || status=1; \
	$(MAKE) bench-d16 || status=1; \
	$(MAKE) bench-d16-fault || status=1; \
	signoff run $(SIGNOFF_ECO3) $(SIGNOFF_FLAGS) --out build/signoff/scarban_bist_eco3 || status=1; \
	exit $$status

# Release 1.2 alone, as it was signed off: ECO 2's layout, its own checks
# and scarban_bist_eco2.toml
signoff-1.2: final
	$(MAKE) eco
	$(MAKE) eco1
	$(MAKE) eco2-synth
	$(MAKE) eco2
	status=0; \
	$(MAKE) own-checks-released RELEASED=9_eco2 || status=1; \
	$(MAKE) eco2-report || status=1; \
	$(MAKE) eco2-fillers || status=1; \
	$(MAKE) eco2-fillers-fault || status=1; \
	$(MAKE) spare-reach RELEASED=9_eco2 || status=1; \
	$(MAKE) spare-reach-fault RELEASED=9_eco2 || status=1; \
	$(MAKE) rev-ties RELEASED=9_eco2 REV_EXPECTED=0x0102 || status=1; \
	$(MAKE) rev-ties-fault RELEASED=9_eco2 REV_EXPECTED=0x0102 || status=1; \
	signoff run $(SIGNOFF_ECO2) $(SIGNOFF_FLAGS) --out build/signoff/scarban_bist_eco2 || status=1; \
	exit $$status

# Release 1.1 alone, as it was signed off: ECO 1's layout, its own checks
# and scarban_bist_eco1.toml
signoff-1.1: final
	$(MAKE) eco
	$(MAKE) eco1-synth
	$(MAKE) eco1
	status=0; \
	$(MAKE) own-checks-released RELEASED=8_eco1 || status=1; \
	$(MAKE) eco1-report || status=1; \
	$(MAKE) eco1-fillers || status=1; \
	$(MAKE) eco1-fillers-fault || status=1; \
	signoff run $(SIGNOFF_ECO1) $(SIGNOFF_FLAGS) --out build/signoff/scarban_bist_eco1 || status=1; \
	exit $$status

# Release 1.0 alone, as it was signed off: its layout, its own checks and
# scarban_bist.toml
signoff-1.0: final
	$(MAKE) eco
	status=0; \
	$(MAKE) own-checks-released RELEASED=7_eco || status=1; \
	$(MAKE) eco-report || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/scarban_bist || status=1; \
	exit $$status

# Own checks on the released layout
own-checks-released:
	status=0; \
	$(MAKE) own-checks OWN_DB=$(FLOW_RESULTS)/$(RELEASED).odb || status=1; \
	$(MAKE) own-checks-fault OWN_DB=$(FLOW_RESULTS)/$(RELEASED).odb || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DB=$(FLOW_RESULTS)/$(RELEASED).odb || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) clock-report-final || status=1; \
	$(MAKE) clock-report-final-ff || status=1; \
	$(MAKE) clock-report-fault || status=1; \
	$(MAKE) sram-hold || status=1; \
	$(MAKE) route-report || status=1; \
	$(MAKE) hold-report || status=1; \
	$(MAKE) scan-flop-proof || status=1; \
	exit $$status

# Layout pictures of the routed releases, for runs/: ECO 1's cells in red,
# ECO 2's spare clusters in blue and its REV cells in red, and for ECO 3 the
# spare clusters in blue and REV bit 0's tie pair in red
picture-final:
	klayout -zz -rd def=$(FLOW_RESULTS)/8_eco1.def -rd png=runs/eco1.png -rd mark=eco1_ -r scripts/layout_picture.py
	klayout -zz -rd def=$(FLOW_RESULTS)/9_eco2.def -rd png=runs/eco2.png -rd mark=eco2_rev \
	  -rd mark_blue=eco2_spare_ -r scripts/layout_picture.py
	klayout -zz -rd def=$(FLOW_RESULTS)/10_eco3.def -rd png=runs/eco3.png -rd mark=eco2_rev0_ \
	  -rd mark_blue=eco2_spare_ -r scripts/layout_picture.py
