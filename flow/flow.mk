# ORFS stages of scarban_bist, included by the top Makefile

FLOW_WORK      ?= build/flow
REPAIR_DOMAINS ?= 8
FLOW_RESULTS    = $(FLOW_WORK)/results/asap7/scarban_bist/base
FLOW_REPORTS    = $(FLOW_WORK)/reports/asap7/scarban_bist/base

# The released layout: release 1.3, ECO 3 on release 1.2's 9_eco2
RELEASED ?= 10_eco3

# The platform assigns DONT_USE_CELLS outright, so DFFHQx4 (which has no scan
# twin) can only be added from make's command line, with the platform's list.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	REPAIR_DOMAINS=$(REPAIR_DOMAINS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_STAGES = synth floorplan place cts route final
orfs_stage  = $(patsubst final,finish,$(1))

# Each stage and those after it
FLOW_LATER_synth     = synth floorplan place cts route finish
FLOW_LATER_floorplan = floorplan place cts route finish
FLOW_LATER_place     = place cts route finish
FLOW_LATER_cts       = cts route finish
FLOW_LATER_route     = route finish
FLOW_LATER_final     = finish

.PHONY: $(FLOW_STAGES) $(addprefix redo-,$(FLOW_STAGES)) cell-count check-floorplan check-floorplan-fault place-report \
	clock-report clock-report-final clock-report-final-ff clock-report-fault route-report eco eco-report views sram-hold

# Stages
$(FLOW_STAGES):
	$(ORFS) $(call orfs_stage,$@)

# Restart from a stage
$(addprefix redo-,$(FLOW_STAGES)): redo-%:
	$(ORFS) $(addprefix clean_,$(FLOW_LATER_$*))
	$(ORFS) $(call orfs_stage,$*)

# Cells by unit
cell-count:
	FLOW_DB=$(FLOW_RESULTS)/1_synth.odb openroad -no_init -exit flow/count_cells.tcl

# Floorplan and scan targets
# CI checks the placed database; make signoff passes the released one.
FLOORPLAN_DB ?= $(FLOW_RESULTS)/3_place.odb

check-floorplan:
	FLOW_DB=$(FLOORPLAN_DB) openroad -no_init -exit scripts/check_floorplan.tcl

# Moves the west count SRAM 4 um off the core edge in a copy of the placed DEF,
# and in a second copy core_clk to the centre of the north edge, above the
# microcode SRAM. The check must fail on each, on its keep-out and pins items.
check-floorplan-fault:
	mkdir -p $(FLOW_WORK)/fault
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/fault/placed.def' > $(FLOW_WORK)/fault/write_def.tcl
	openroad -no_init -exit $(FLOW_WORK)/fault/write_def.tcl
	awk '/^UNITS DISTANCE MICRONS/ { dbu = $$4 } \
	  $$1 == "-" && $$2 ~ /^u_lane0\/u_count\\?\/u_macro$$/ { moved = 1 } \
	  moved && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { split(substr($$0, RSTART + 2, RLENGTH - 4), at, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " at[1] + 4 * dbu " " at[2] " )" substr($$0, RSTART + RLENGTH); moved = 0 } 1' \
	  $(FLOW_WORK)/fault/placed.def > $(FLOW_WORK)/fault/moved.def
	if FLOW_DB=$(FLOW_WORK)/fault/moved.def openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_WORK)/fault/check.log 2>&1; \
	  then cat $(FLOW_WORK)/fault/check.log; echo "check_floorplan passed a moved macro"; exit 1; fi
	cat $(FLOW_WORK)/fault/check.log
	grep -q '^FAIL .*keep-out' $(FLOW_WORK)/fault/check.log
	awk '/^UNITS DISTANCE MICRONS/ { dbu = $$4 } /^DIEAREA/ { centre = ($$7 + $$3) / 2 } \
	  $$1 == "-" && $$2 == "core_clk" { moved = 1 } \
	  moved && /PLACED/ && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { split(substr($$0, RSTART + 2, RLENGTH - 4), at, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " centre " " at[2] " )" substr($$0, RSTART + RLENGTH); moved = 0 } 1' \
	  $(FLOW_WORK)/fault/placed.def > $(FLOW_WORK)/fault/clock_pin.def
	if FLOW_DB=$(FLOW_WORK)/fault/clock_pin.def openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_WORK)/fault/pins.log 2>&1; \
	  then cat $(FLOW_WORK)/fault/pins.log; echo "check_floorplan passed core_clk above the microcode SRAM"; exit 1; fi
	grep '^FAIL  pins .*core_clk' $(FLOW_WORK)/fault/pins.log

# Placement figures in the sign-off modes, with a global-route estimate
place-report:
	mkdir -p $(FLOW_REPORTS)
	FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_MODE=func FLOW_GRT=1 \
	  openroad -no_init -exit flow/place_report.tcl 2>&1 | tee $(FLOW_REPORTS)/place_func.rpt
	FLOW_DB=$(FLOW_RESULTS)/3_place.odb FLOW_MODE=shift \
	  openroad -no_init -exit flow/place_report.tcl 2>&1 | tee $(FLOW_REPORTS)/place_shift.rpt

# Clock arrivals after the tree at SS, with the plan's limits: on the tree
# with estimated wires, and on the released layout with its SPEF
clock-report:
	mkdir -p $(FLOW_REPORTS)
	FLOW_DB=$(FLOW_RESULTS)/4_cts.odb FLOW_REPORT=$(FLOW_REPORTS)/4_clock_tree.rpt \
	  openroad -no_init -exit flow/clock_report.tcl

clock-report-final:
	mkdir -p $(FLOW_REPORTS)
	FLOW_DB=$(FLOW_RESULTS)/$(RELEASED).odb FLOW_SPEF=$(FLOW_RESULTS)/$(RELEASED).spef \
	  FLOW_REPORT=$(FLOW_REPORTS)/$(RELEASED)_clock_tree.rpt \
	  openroad -no_init -exit flow/clock_report.tcl

# The same at FF, for the die's clock plan
clock-report-final-ff:
	mkdir -p $(FLOW_REPORTS)
	FLOW_CORNER=FF FLOW_DB=$(FLOW_RESULTS)/$(RELEASED).odb FLOW_SPEF=$(FLOW_RESULTS)/$(RELEASED).spef \
	  FLOW_REPORT=$(FLOW_REPORTS)/$(RELEASED)_clock_tree_ff.rpt openroad -no_init -exit flow/clock_report.tcl

# The microcode SRAM's clock pin is moved onto the tree's root in a copy of
# the database. The report must fail on its offset.
clock-report-fault:
	mkdir -p $(FLOW_WORK)/fault
	echo 'read_db $(FLOW_RESULTS)/4_cts.odb; set pin [[[ord::get_db_block] findInst {u_ucode\/u_macro}] findITerm clk]; \
	  $$pin disconnect; $$pin connect [[ord::get_db_block] findNet core_clock]; write_db $(FLOW_WORK)/fault/root_sram.odb' \
	  > $(FLOW_WORK)/fault/root_sram.tcl
	openroad -no_init -exit $(FLOW_WORK)/fault/root_sram.tcl
	if FLOW_DB=$(FLOW_WORK)/fault/root_sram.odb FLOW_REPORT=$(FLOW_WORK)/fault/clock_tree.rpt \
	  openroad -no_init -exit flow/clock_report.tcl > $(FLOW_WORK)/fault/clock_report.log 2>&1; \
	  then cat $(FLOW_WORK)/fault/clock_report.log; echo "clock_report passed an SRAM on the root"; exit 1; fi
	cat $(FLOW_WORK)/fault/clock_tree.rpt
	grep -q '^FAIL  u_ucode/u_macro/clk offset' $(FLOW_WORK)/fault/clock_tree.rpt

# Routed figures at SS and FF in both modes, one openroad session each, from
# the block's SPEF and the router's own marker report
routed_figures = set -e; for mode in func shift; do for corner in slow fast; do \
	  FLOW_DB=$(FLOW_RESULTS)/$(1).odb FLOW_SPEF=$(FLOW_RESULTS)/$(1).spef FLOW_DRC=$(FLOW_REPORTS)/$(2) \
	  FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_SDC_COPY=$(FLOW_REPORTS)/$(1)_$${mode}_$$corner.sdc \
	  openroad -no_init -exit flow/route_report.tcl > $(FLOW_REPORTS)/$(1)_$${mode}_$$corner.rpt; \
	  sed -n '/^Block/,/^$$/p' $(FLOW_REPORTS)/$(1)_$${mode}_$$corner.rpt; done; done

# Worst input hold slack at each SRAM of the released layout, SS and FF in
# sessions of their own (doc/skew_schedule.rst)
sram-hold:
	mkdir -p $(FLOW_REPORTS)
	set -e; for corner in SS FF; do \
	  FLOW_DB=$(FLOW_RESULTS)/$(RELEASED).odb FLOW_SPEF=$(FLOW_RESULTS)/$(RELEASED).spef CORNER=$$corner \
	    openroad -no_init -exit scripts/sram_hold.tcl > $(FLOW_REPORTS)/$(RELEASED)_sram_hold_$$corner.rpt; \
	  grep -E "^$$corner  " $(FLOW_REPORTS)/$(RELEASED)_sram_hold_$$corner.rpt; done

route-report:
	$(call routed_figures,6_final,5_route_drc.rpt)

# ECO round on the routed block
# eco.tcl repairs and reroutes 6_final.odb and writes the result as the fill
# stage of an ORFS variant, whose final report and GDS steps then run as for
# the base flow. The variant's results are copied beside 6_final as 7_eco.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/scarban_bist/eco

eco:
	rm -rf $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	  ECO_RESULTS_DIR=$(abspath $(ECO_RESULTS))
	if [ -e $(ECO_RESULTS)/full_route ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_full_route.tcl RUN_LOG_NAME_STEM=7_eco_full_route \
	    ECO_RESULTS_DIR=$(abspath $(ECO_RESULTS)); fi
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	for suffix in odb gds spef sdc v def; do cp $(ECO_RESULTS)/6_final.$$suffix $(FLOW_RESULTS)/7_eco.$$suffix; done

eco-report:
	$(call routed_figures,7_eco,7_eco_drc.rpt)

# ECO 1 (release 1.1)
# The change's RTL, model and bench are a patch on release 1.0's, applied to
# a copy. The copy's RTL is synthesized alone, for the equivalence check,
# and eco1.tcl edits release 1.0's 7_eco into the fill stage of the eco1
# variant, whose report and GDS steps then run as for the base flow.
ECO1_SOURCES = build/eco1/src
ECO1_SYNTH   = build/eco1/flow
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/scarban_bist/eco1

.PHONY: eco1-sources eco1-synth eco1 eco1-report eco1-fillers eco1-fillers-fault

eco1-sources:
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl model tb tests $(ECO1_SOURCES)/
	patch -p1 -s -d $(ECO1_SOURCES) --no-backup-if-mismatch < eco/eco1.patch

eco1-synth: eco1-sources
	$(ORFS) WORK_HOME=$(abspath $(ECO1_SYNTH)) RTL_DIR=$(abspath $(ECO1_SOURCES))/rtl synth

eco1:
	rm -rf $(ECO1_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=8_eco1 \
	  ECO_RESULTS_DIR=$(abspath $(ECO1_RESULTS)) ECO1_START=$(abspath $(FLOW_RESULTS))/7_eco
	test -s $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds
	for suffix in odb gds spef sdc v def; do cp $(ECO1_RESULTS)/6_final.$$suffix $(FLOW_RESULTS)/8_eco1.$$suffix; done

eco1-report: export FLOW_THROUGH = eco1_*
eco1-report:
	$(call routed_figures,8_eco1,8_eco1_drc.rpt)

# ECO 1 may remove only the fillers under its new cells. The check must fail
# on a copy of the ECO layout with one more filler removed, far from them.
ECO1_FILLERS = $(FLOW_WORK)/eco1_fillers

eco1-fillers:
	mkdir -p $(ECO1_FILLERS)
	FILLERS_START=$(FLOW_RESULTS)/7_eco.odb FILLERS_LIST=$(ECO1_FILLERS)/start.txt \
	  openroad -no_init -exit scripts/eco1_fillers.tcl
	FILLERS_FINAL=$(FLOW_RESULTS)/8_eco1.odb FILLERS_LIST=$(ECO1_FILLERS)/start.txt \
	  openroad -no_init -exit scripts/eco1_fillers.tcl | tee $(ECO1_FILLERS)/check.log
	grep -q '^PASS  ' $(ECO1_FILLERS)/check.log

eco1-fillers-fault:
	mkdir -p $(ECO1_FILLERS)
	echo 'read_db $(FLOW_RESULTS)/8_eco1.odb; set block [ord::get_db_block]; \
	  foreach inst [$$block getInsts] { if {[[$$inst getMaster] getType] eq "CORE_SPACER" \
	    && [lindex [$$inst getLocation] 1] < 20000} { odb::dbInst_destroy $$inst; break } }; \
	  write_db $(ECO1_FILLERS)/damaged.odb' > $(ECO1_FILLERS)/damage.tcl
	openroad -no_init -exit $(ECO1_FILLERS)/damage.tcl
	if FILLERS_FINAL=$(ECO1_FILLERS)/damaged.odb FILLERS_LIST=$(ECO1_FILLERS)/start.txt \
	  openroad -no_init -exit scripts/eco1_fillers.tcl > $(ECO1_FILLERS)/fault.log 2>&1; \
	  then cat $(ECO1_FILLERS)/fault.log; echo "eco1_fillers passed a filler removed with no cell over it"; exit 1; fi
	grep '^FAIL  filler' $(ECO1_FILLERS)/fault.log

# ECO 2 (release 1.2)
# Release 1.2's sources are release 1.1's with eco/eco2.patch applied as well.
# Its synthesis reads the release number's tie cells from flow/rev_ties.v.
ECO2_SOURCES = build/eco2/src
ECO2_SYNTH   = build/eco2/flow

.PHONY: eco2-sources eco2-synth

eco2-sources:
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r rtl model tb tests $(ECO2_SOURCES)/
	patch -p1 -s -d $(ECO2_SOURCES) --no-backup-if-mismatch < eco/eco1.patch
	patch -p1 -s -d $(ECO2_SOURCES) --no-backup-if-mismatch < eco/eco2.patch

eco2-synth: eco2-sources
	$(ORFS) WORK_HOME=$(abspath $(ECO2_SYNTH)) RTL_DIR=$(abspath $(ECO2_SOURCES))/rtl \
	  KIT_MODULES=$(CURDIR)/flow/rev_ties.v synth

# eco2.tcl edits release 1.1's 8_eco1 and leaves the nets to route without
# wires, and eco2_route.tcl routes them into the fill stage of the eco2
# variant, as eco1.tcl does in one session. A route that stops on a pin
# without access point (DRT-1231) is tried again in a fresh session with that
# pin's net routed as well, three times at most.
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/scarban_bist/eco2
ECO2_LOGS    = $(FLOW_WORK)/logs/asap7/scarban_bist/base

.PHONY: eco2

eco2:
	rm -rf $(ECO2_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=9_eco2 \
	  ECO_RESULTS_DIR=$(abspath $(ECO2_RESULTS)) ECO2_START=$(abspath $(FLOW_RESULTS))/8_eco1
	test -s $(ECO2_RESULTS)/eco2_unrouted.odb
	for attempt in 1 2 3; do \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco2_route.tcl RUN_LOG_NAME_STEM=9_eco2_route$$attempt \
	    ECO_RESULTS_DIR=$(abspath $(ECO2_RESULTS)); then break; fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
	    $(ECO2_LOGS)/9_eco2_route$$attempt.log | head -n 1); \
	  test -n "$$pin" || { echo "eco2: route try $$attempt failed, not on DRT-1231"; exit 1; }; \
	  echo "eco2: route try $$attempt stopped on $$pin without access point"; \
	  echo "$$pin" >> $(ECO2_RESULTS)/no_access.txt; \
	done
	test -s $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds
	for suffix in odb gds spef sdc v def; do cp $(ECO2_RESULTS)/6_final.$$suffix $(FLOW_RESULTS)/9_eco2.$$suffix; done

.PHONY: eco2-report eco2-fillers eco2-fillers-fault spare-reach spare-reach-fault rev-ties rev-ties-fault

eco2-report: export FLOW_THROUGH = eco2_rev*
eco2-report:
	$(call routed_figures,9_eco2,9_eco2_drc.rpt)

# ECO 2 may remove only the fillers under its new cells, as ECO 1
ECO2_FILLERS = $(FLOW_WORK)/eco2_fillers

eco2-fillers:
	mkdir -p $(ECO2_FILLERS)
	FILLERS_START=$(FLOW_RESULTS)/8_eco1.odb FILLERS_LIST=$(ECO2_FILLERS)/start.txt \
	  openroad -no_init -exit scripts/eco1_fillers.tcl
	FILLERS_FINAL=$(FLOW_RESULTS)/9_eco2.odb FILLERS_LIST=$(ECO2_FILLERS)/start.txt \
	  openroad -no_init -exit scripts/eco1_fillers.tcl | tee $(ECO2_FILLERS)/check.log
	grep -q '^PASS  ' $(ECO2_FILLERS)/check.log

# Its damaged copy loses a filler of the start layout that lies 5 um or more
# from every added cell.
eco2-fillers-fault: eco2-fillers
	FILLERS_FINAL=$(FLOW_RESULTS)/9_eco2.odb FILLERS_LIST=$(ECO2_FILLERS)/start.txt \
	  FILLERS_DAMAGED=$(ECO2_FILLERS)/damaged.odb openroad -no_init -exit scripts/filler_damage.tcl
	if FILLERS_FINAL=$(ECO2_FILLERS)/damaged.odb FILLERS_LIST=$(ECO2_FILLERS)/start.txt \
	  openroad -no_init -exit scripts/eco1_fillers.tcl > $(ECO2_FILLERS)/fault.log 2>&1; \
	  then cat $(ECO2_FILLERS)/fault.log; echo "eco1_fillers passed a filler removed with no cell over it"; exit 1; fi
	grep '^FAIL  filler' $(ECO2_FILLERS)/fault.log

# Every register within 20 um of every cell of some spare cluster
# (*Scarban-BIST plan*, Spare cells). The check must fail on a copy of the
# layout without the nearest cluster of its worst register.
SPARE_REACH    = $(FLOW_WORK)/spare_reach
REACH_LIMIT_UM = 20

spare-reach:
	mkdir -p $(SPARE_REACH)
	REACH_DB=$(FLOW_RESULTS)/$(RELEASED).odb REACH_LIMIT_UM=$(REACH_LIMIT_UM) \
	  openroad -no_init -exit scripts/spare_reach.tcl > $(SPARE_REACH)/check.log 2>&1 || \
	  { cat $(SPARE_REACH)/check.log; exit 1; }
	grep -E '^(clusters|worst|PASS|FAIL|note)' $(SPARE_REACH)/check.log
	grep -q '^PASS  ' $(SPARE_REACH)/check.log

spare-reach-fault: spare-reach
	cluster=$$(sed -n 's/^worst: .* of \(c[0-9]*\)$$/\1/p' $(SPARE_REACH)/check.log); \
	  test -n "$$cluster" || { echo "spare-reach-fault: no worst cluster in $(SPARE_REACH)/check.log"; exit 1; }; \
	  echo "read_db $(FLOW_RESULTS)/$(RELEASED).odb; set block [ord::get_db_block]; set removed 0; \
	    foreach inst [\$$block getInsts] { if {[string match eco2_spare_$${cluster}_* [\$$inst getName]]} \
	      { odb::dbInst_destroy \$$inst; incr removed } }; puts \"removed \$$removed cells of $$cluster\"; \
	    write_db $(SPARE_REACH)/damaged.odb" > $(SPARE_REACH)/damage.tcl
	openroad -no_init -exit $(SPARE_REACH)/damage.tcl | grep '^removed [1-9]'
	if REACH_DB=$(SPARE_REACH)/damaged.odb REACH_LIMIT_UM=$(REACH_LIMIT_UM) \
	  openroad -no_init -exit scripts/spare_reach.tcl > $(SPARE_REACH)/fault.log 2>&1; \
	  then cat $(SPARE_REACH)/fault.log; echo "spare_reach passed a layout with a cluster removed"; exit 1; fi
	grep -E '^(worst|FAIL)' $(SPARE_REACH)/fault.log
	grep -q '^FAIL  .* registers are over' $(SPARE_REACH)/fault.log

# REV of the released layout from its tie cells, each with a tie of the
# other value beside it for a metal-only change. The check must fail on a
# copy with bit 1's spare tie moved 30 um away.
REV_TIES     = $(FLOW_WORK)/rev_ties
REV_EXPECTED ?= 0x0103

rev-ties:
	mkdir -p $(REV_TIES)
	REV_DB=$(FLOW_RESULTS)/$(RELEASED).odb REV_EXPECTED=$(REV_EXPECTED) \
	  openroad -no_init -exit scripts/rev_ties.tcl > $(REV_TIES)/check.log 2>&1 || \
	  { cat $(REV_TIES)/check.log; exit 1; }
	grep -E '^(REV|PASS|FAIL)' $(REV_TIES)/check.log
	grep -q '^PASS  ' $(REV_TIES)/check.log

rev-ties-fault:
	mkdir -p $(REV_TIES)
	echo 'read_db $(FLOW_RESULTS)/$(RELEASED).odb; set inst [[ord::get_db_block] findInst eco2_rev1_other]; \
	  lassign [$$inst getLocation] x y; $$inst setLocation [expr {$$x > 40000 ? $$x - 30000 : $$x + 30000}] $$y; \
	  write_db $(REV_TIES)/damaged.odb' > $(REV_TIES)/damage.tcl
	openroad -no_init -exit $(REV_TIES)/damage.tcl
	if REV_DB=$(REV_TIES)/damaged.odb REV_EXPECTED=$(REV_EXPECTED) \
	  openroad -no_init -exit scripts/rev_ties.tcl > $(REV_TIES)/fault.log 2>&1; \
	  then cat $(REV_TIES)/fault.log; echo "rev_ties passed a spare tie moved away"; exit 1; fi
	grep '^FAIL  bit 1: eco2_rev1_other' $(REV_TIES)/fault.log

# ECO 3 (release 1.3)
# Release 1.3's sources are release 1.2's with eco/eco3.patch applied as well.
# eco3.tcl edits release 1.2's 9_eco2 in its metal layers alone and leaves the
# changed nets without wires, and eco3_route.tcl routes them into the fill
# stage of the eco3 variant, with the DRT-1231 retry of ECO 2.
ECO3_SOURCES = build/eco3/src
ECO3_SYNTH   = build/eco3/flow
ECO3_RESULTS = $(FLOW_WORK)/results/asap7/scarban_bist/eco3

.PHONY: eco3-sources eco3-synth eco3 eco3-report eco3-fillers eco3-fillers-fault

eco3-sources:
	rm -rf $(ECO3_SOURCES)
	mkdir -p $(ECO3_SOURCES)
	cp -r rtl model tb tests $(ECO3_SOURCES)/
	patch -p1 -s -d $(ECO3_SOURCES) --no-backup-if-mismatch < eco/eco1.patch
	patch -p1 -s -d $(ECO3_SOURCES) --no-backup-if-mismatch < eco/eco2.patch
	patch -p1 -s -d $(ECO3_SOURCES) --no-backup-if-mismatch < eco/eco3.patch

eco3-synth: eco3-sources
	$(ORFS) WORK_HOME=$(abspath $(ECO3_SYNTH)) RTL_DIR=$(abspath $(ECO3_SOURCES))/rtl \
	  KIT_MODULES=$(CURDIR)/flow/rev_ties.v synth

eco3:
	rm -rf $(ECO3_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco3.tcl RUN_LOG_NAME_STEM=10_eco3 \
	  ECO_RESULTS_DIR=$(abspath $(ECO3_RESULTS)) ECO3_START=$(abspath $(FLOW_RESULTS))/9_eco2
	test -s $(ECO3_RESULTS)/eco_unrouted.odb
	for attempt in 1 2 3; do \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco3_route.tcl RUN_LOG_NAME_STEM=10_eco3_route$$attempt \
	    ECO_RESULTS_DIR=$(abspath $(ECO3_RESULTS)); then break; fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' \
	    $(ECO2_LOGS)/10_eco3_route$$attempt.log | head -n 1); \
	  test -n "$$pin" || { echo "eco3: route try $$attempt failed, not on DRT-1231"; exit 1; }; \
	  echo "eco3: route try $$attempt stopped on $$pin without access point"; \
	  echo "$$pin" >> $(ECO3_RESULTS)/no_access.txt; \
	done
	test -s $(ECO3_RESULTS)/6_1_fill.odb
	cp $(ECO3_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco3 do-6_report do-gds
	for suffix in odb gds spef sdc v def; do cp $(ECO3_RESULTS)/6_final.$$suffix $(FLOW_RESULTS)/10_eco3.$$suffix; done

eco3-report:
	$(call routed_figures,10_eco3,10_eco3_drc.rpt)

# ECO 3 adds no cell, so every filler of release 1.2 must still be in place.
# The check must fail on a copy of the layout with one filler removed.
ECO3_FILLERS = $(FLOW_WORK)/eco3_fillers

eco3-fillers:
	mkdir -p $(ECO3_FILLERS)
	FILLERS_START=$(FLOW_RESULTS)/9_eco2.odb FILLERS_LIST=$(ECO3_FILLERS)/start.txt \
	  openroad -no_init -exit scripts/eco1_fillers.tcl
	FILLERS_FINAL=$(FLOW_RESULTS)/10_eco3.odb FILLERS_LIST=$(ECO3_FILLERS)/start.txt FILLERS_NO_CELLS=1 \
	  openroad -no_init -exit scripts/eco1_fillers.tcl | tee $(ECO3_FILLERS)/check.log
	grep -q '^PASS  ' $(ECO3_FILLERS)/check.log

eco3-fillers-fault: eco3-fillers
	echo 'read_db $(FLOW_RESULTS)/10_eco3.odb; set block [ord::get_db_block]; \
	  foreach inst [$$block getInsts] { if {[[$$inst getMaster] getType] eq "CORE_SPACER" \
	    && [lindex [$$inst getLocation] 1] < 20000} { odb::dbInst_destroy $$inst; break } }; \
	  write_db $(ECO3_FILLERS)/damaged.odb' > $(ECO3_FILLERS)/damage.tcl
	openroad -no_init -exit $(ECO3_FILLERS)/damage.tcl
	if FILLERS_FINAL=$(ECO3_FILLERS)/damaged.odb FILLERS_LIST=$(ECO3_FILLERS)/start.txt FILLERS_NO_CELLS=1 \
	  openroad -no_init -exit scripts/eco1_fillers.tcl > $(ECO3_FILLERS)/fault.log 2>&1; \
	  then cat $(ECO3_FILLERS)/fault.log; echo "eco1_fillers passed a filler removed with no cell over it"; exit 1; fi
	grep '^FAIL  filler' $(ECO3_FILLERS)/fault.log

# Hand-off views of the released block (RELEASED, or VIEWS_STEM)
# Each corner's timing models are a late and an early library, which the die
# reads with read_liberty -max and -min. flow/views.tcl writes the model of
# write_timing_model and times the input checks in a session of that corner
# alone, scripts/output_arcs.tcl times the outputs in an sta session for each
# port load, and scripts/timing_models.py writes the two libraries. The SDC of each mode is written out by
# scripts/handoff_sdc.tcl with its reference pins named, so that it reads
# without the sign-off helper. The platform has one set of extraction rules,
# so one SPEF serves every corner. The checks of the set follow: the SDCs
# against the project's, the models against the netlist and SPEF, and the
# pin map, each also on a bad input.
VIEWS_DIR   = $(FLOW_WORK)/views
VIEWS_ARCS  = $(FLOW_WORK)/views_arcs
VIEWS_STEM ?= $(RELEASED)
VIEWS_DB    = $(FLOW_RESULTS)/$(VIEWS_STEM).odb
# Output loads of the models' tables, as multiples of the SDC's 5 fF
VIEWS_LOAD_FACTORS = 0.25 1 4 16
MODEL_VIEWS = $(foreach corner,slow typical fast,scarban_bist_$(corner)_late.lib scarban_bist_$(corner)_early.lib)
HANDOFF_VIEWS = scarban_bist.gds scarban_bist.lef scarban_bist.v scarban_bist.spef $(MODEL_VIEWS) \
	scarban_bist_func.sdc scarban_bist_shift.sdc scarban_bist_scan_chains.rpt

views:
	rm -rf $(VIEWS_DIR) $(VIEWS_ARCS)
	mkdir -p $(VIEWS_DIR) $(VIEWS_ARCS)
	set -e; for corner in slow typical fast; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_ARCS=$(abspath $(VIEWS_ARCS)) VIEWS_STEM=$(VIEWS_STEM) \
	    PROJECT_SDC_FILE=$(CURDIR)/constraints/func.sdc; \
	  for factor in $(VIEWS_LOAD_FACTORS); do \
	    OUTPUT_CORNER=$$corner OUTPUT_LOAD_FACTOR=$$factor OUTPUT_NETLIST=$(FLOW_RESULTS)/$(VIEWS_STEM).v \
	      OUTPUT_SPEF=$(FLOW_RESULTS)/$(VIEWS_STEM).spef VIEWS_ARCS=$(VIEWS_ARCS) \
	      timeout 900 sta -no_init -no_splash -threads 4 -exit scripts/output_arcs.tcl \
	      > $(VIEWS_ARCS)/output_arcs_$${corner}_$$factor.log 2>&1 || \
	      { tail -n 20 $(VIEWS_ARCS)/output_arcs_$${corner}_$$factor.log; exit 1; }; done; \
	  python3 scripts/timing_models.py $(VIEWS_ARCS)/scarban_bist_$$corner.lib $(VIEWS_ARCS)/scarban_bist_$$corner.arcs \
	    $(foreach factor,$(VIEWS_LOAD_FACTORS),$(VIEWS_ARCS)/scarban_bist_$${corner}_load_$(factor).arcs) \
	    --late $(VIEWS_DIR)/scarban_bist_$${corner}_late.lib --early $(VIEWS_DIR)/scarban_bist_$${corner}_early.lib; done
	for suffix in gds v spef; do cp $(FLOW_RESULTS)/$(VIEWS_STEM).$$suffix $(VIEWS_DIR)/scarban_bist.$$suffix; done
	cp $(FLOW_REPORTS)/scan_chains.rpt $(VIEWS_DIR)/scarban_bist_scan_chains.rpt
	$(MAKE) handoff-sdc HANDOFF_DB=$(VIEWS_DB)
	set -e; for view in $(HANDOFF_VIEWS); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views: $$view is missing or empty"; exit 1; }; done
	set -e; for view in $(MODEL_VIEWS); do \
	  grep -q '^ *library *( *'$${view%.lib}' *)' $(VIEWS_DIR)/$$view || \
	    { echo "views: $$view has no library header of its name"; exit 1; }; done
	cd $(VIEWS_DIR) && sha256sum $(HANDOFF_VIEWS) > SHA256SUMS && cat SHA256SUMS
	status=0; \
	$(MAKE) handoff-sdc-check HANDOFF_DB=$(VIEWS_DB) || status=1; \
	$(MAKE) handoff-sdc-check-fault HANDOFF_DB=$(VIEWS_DB) || status=1; \
	$(MAKE) model-compare || status=1; \
	$(MAKE) model-compare-off || status=1; \
	$(MAKE) model-compare-fault || status=1; \
	$(MAKE) pin-map || status=1; \
	$(MAKE) pin-map-fault || status=1; \
	exit $$status
