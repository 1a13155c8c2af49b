# The project's own checks on a layout database: scan shift, four-state reset, Vt and hold buffers

OWN_DB     ?= $(FLOW_RESULTS)/3_place.odb
OWN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.rpt
OWN_WORK   ?= build/own

ASAP7_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_MODELS = $(foreach vt,R L SL,$(OWN_WORK)/models/cells_$(vt).v) $(wildcard rtl/sram/*.v)

.PHONY: own-checks own-checks-fault own-models own-netlist \
	scan-shift scan-shift-fault four-state four-state-fault vt-hold vt-hold-fault

own-checks: scan-shift four-state vt-hold

own-checks-fault: scan-shift-fault four-state-fault vt-hold-fault

# Cell models
# The kit has models for RVT only, so the LVT and SLVT copies are renamed at
# run time. Flop and latch outputs get 10 ps in every copy. With zero delay,
# Icarus can update a flop on a short clock branch before a flop on a longer
# branch samples it, and one chain of the post-CTS netlist skipped a bit so.
# Icarus refuses ifnone on edge paths, whose delays are zero anyway, so those
# lines are dropped.
own-models:
	mkdir -p $(OWN_WORK)/models
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
	      -e '/ifnone (\(CLK => GCLK\|posedge\|negedge\)/d' \
	      $(ASAP7_CELL_MODELS)/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
	      $(ASAP7_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(OWN_WORK)/models/cells_$$vt.v || exit 1; \
	done

# Written on every run, since OWN_DB may name another stage than last time
own-netlist:
	mkdir -p $(OWN_WORK)
	OWN_DB=$(OWN_DB) OWN_NETLIST=$(OWN_WORK)/netlist.v openroad -no_init -exit scripts/write_netlist.tcl

# Scan shift and capture
scan-shift: own-models own-netlist
	set -o pipefail; python3 scripts/scan_shift.py --netlist $(OWN_WORK)/netlist.v --chains $(OWN_CHAINS) \
	  --work $(OWN_WORK)/scan_shift $(OWN_MODELS) | tee $(OWN_WORK)/scan_shift.rpt

# Chain 3 skips its first flop in a copy of the database. Only chain 3 may fail.
scan-shift-fault: own-models
	mkdir -p $(OWN_WORK)/fault_scan
	OWN_DB=$(OWN_DB) OWN_CHAINS=$(OWN_CHAINS) OWN_DAMAGE=scan OWN_DAMAGED=$(OWN_WORK)/fault_scan/damaged.odb \
	  openroad -no_init -exit scripts/damage_db.tcl
	OWN_DB=$(OWN_WORK)/fault_scan/damaged.odb OWN_NETLIST=$(OWN_WORK)/fault_scan/netlist.v \
	  openroad -no_init -exit scripts/write_netlist.tcl
	if python3 scripts/scan_shift.py --netlist $(OWN_WORK)/fault_scan/netlist.v --chains $(OWN_CHAINS) \
	  --work $(OWN_WORK)/fault_scan $(OWN_MODELS) > $(OWN_WORK)/fault_scan/scan_shift.rpt 2>&1; \
	  then cat $(OWN_WORK)/fault_scan/scan_shift.rpt; echo "scan_shift passed a chain that skips a flop"; exit 1; fi
	cat $(OWN_WORK)/fault_scan/scan_shift.rpt
	grep -q '^FAIL \+3 ' $(OWN_WORK)/fault_scan/scan_shift.rpt
	grep -q '^FIGURE scan_chains_passed 15$$' $(OWN_WORK)/fault_scan/scan_shift.rpt

# Four-state reset: netlist $(1) simulated in folder $(2)
four_state_run = mkdir -p $(2) && \
	iverilog -g2012 -s four_state_tb -o $(2)/four_state.vvp scripts/four_state_tb.v $(1) $(OWN_MODELS) && \
	timeout 600 vvp -n $(2)/four_state.vvp > $(2)/four_state.log

four-state: own-models own-netlist
	$(call four_state_run,$(OWN_WORK)/netlist.v,$(OWN_WORK)/four_state)
	cat $(OWN_WORK)/four_state/four_state.log
	grep -q '^PASS  four_state' $(OWN_WORK)/four_state/four_state.log

# The core reset synchronizer's second stage holds its own X in a copy of the database
four-state-fault: own-models
	mkdir -p $(OWN_WORK)/fault_reset
	OWN_DB=$(OWN_DB) OWN_DAMAGE=reset OWN_DAMAGED=$(OWN_WORK)/fault_reset/damaged.odb \
	  openroad -no_init -exit scripts/damage_db.tcl
	OWN_DB=$(OWN_WORK)/fault_reset/damaged.odb OWN_NETLIST=$(OWN_WORK)/fault_reset/netlist.v \
	  openroad -no_init -exit scripts/write_netlist.tcl
	$(call four_state_run,$(OWN_WORK)/fault_reset/netlist.v,$(OWN_WORK)/fault_reset)
	cat $(OWN_WORK)/fault_reset/four_state.log
	if grep -q '^PASS' $(OWN_WORK)/fault_reset/four_state.log; \
	  then echo "four_state passed a core reset that never leaves X"; exit 1; fi
	grep -q '^FAIL .* arr_req x' $(OWN_WORK)/fault_reset/four_state.log

# SLVT and hold-buffer shares
vt-hold:
	OWN_DB=$(OWN_DB) openroad -no_init -exit scripts/vt_hold.tcl

# Every second LVT cell swapped to SLVT in one copy of the database, and
# 4,000 BUFx12f hold buffers added to another
vt-hold-fault:
	mkdir -p $(OWN_WORK)/fault_slvt
	OWN_DB=$(OWN_DB) OWN_DAMAGE=slvt OWN_DAMAGED=$(OWN_WORK)/fault_slvt/damaged.odb \
	  openroad -no_init -exit scripts/damage_db.tcl
	if OWN_DB=$(OWN_WORK)/fault_slvt/damaged.odb openroad -no_init -exit scripts/vt_hold.tcl \
	  > $(OWN_WORK)/fault_slvt/vt_hold.log 2>&1; \
	  then cat $(OWN_WORK)/fault_slvt/vt_hold.log; echo "vt_hold passed an SLVT share over the limit"; exit 1; fi
	cat $(OWN_WORK)/fault_slvt/vt_hold.log
	grep -q '^FAIL  SLVT share' $(OWN_WORK)/fault_slvt/vt_hold.log
	mkdir -p $(OWN_WORK)/fault_hold
	OWN_DB=$(OWN_DB) OWN_DAMAGE=hold OWN_DAMAGED=$(OWN_WORK)/fault_hold/damaged.odb \
	  openroad -no_init -exit scripts/damage_db.tcl
	if OWN_DB=$(OWN_WORK)/fault_hold/damaged.odb openroad -no_init -exit scripts/vt_hold.tcl \
	  > $(OWN_WORK)/fault_hold/vt_hold.log 2>&1; \
	  then cat $(OWN_WORK)/fault_hold/vt_hold.log; echo "vt_hold passed a hold-buffer share over the limit"; exit 1; fi
	cat $(OWN_WORK)/fault_hold/vt_hold.log
	grep -q '^FAIL  hold buffers' $(OWN_WORK)/fault_hold/vt_hold.log

# Hold buffers by class and by the sign-off setting that needs them, one
# openroad session for each mode and corner, then the table
HOLD_DB   ?= $(FLOW_RESULTS)/$(RELEASED).odb
HOLD_SPEF ?= $(HOLD_DB:.odb=.spef)
HOLD_WORK ?= build/hold

.PHONY: hold-report

hold-report:
	mkdir -p $(HOLD_WORK)
	rm -f $(HOLD_WORK)/{func,shift}_{slow,fast}.{txt,log} $(HOLD_WORK)/hold_breakdown.{rst,log}
	test -s $(HOLD_DB) || { echo "hold-report: no database $(HOLD_DB)"; exit 1; }
	test -s $(HOLD_SPEF) || { echo "hold-report: no SPEF $(HOLD_SPEF)"; exit 1; }
	set -e; for mode in func shift; do for corner in slow fast; do \
	  session=$(HOLD_WORK)/$${mode}_$$corner; \
	  FLOW_DB=$(HOLD_DB) FLOW_SPEF=$(HOLD_SPEF) FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	    FLOW_SDC_COPY=$$session.sdc HOLD_RECORDS=$$session.txt \
	    openroad -no_init -threads 4 -exit scripts/hold_buffers.tcl > $$session.log 2>&1 || \
	    { grep -E '^(Error|\[ERROR)' $$session.log; echo "hold-report: $$mode $$corner session failed"; exit 1; }; \
	  grep '^hold_buffers: ' $$session.log; done; done
	HOLD_MERGE="$(foreach setting,func_slow func_fast shift_slow shift_fast,$(HOLD_WORK)/$(setting).txt)" \
	  HOLD_RST=$(HOLD_WORK)/hold_breakdown.rst openroad -no_init -exit scripts/hold_buffers.tcl > $(HOLD_WORK)/hold_breakdown.log 2>&1 || \
	  { grep -E '^(Error|\[ERROR)' $(HOLD_WORK)/hold_breakdown.log; echo "hold-report: table failed"; exit 1; }
	sed -n '/^hold_buffers: [0-9]/,$$p' $(HOLD_WORK)/hold_breakdown.log
	set -e; for estimate in "every hold buffer taken out" "the chain's own delay taken out"; do for threshold in 0 10; do \
	  grep -q "^Hold buffers needed, slack below $$threshold ps with $$estimate$$" $(HOLD_WORK)/hold_breakdown.log && \
	  grep -q "^\.\. list-table:: Slack below $$threshold ps with $$estimate$$" $(HOLD_WORK)/hold_breakdown.rst || \
	    { echo "hold-report: no section for $$threshold ps with $$estimate"; exit 1; }; done; done
	grep -q '^total ' $(HOLD_WORK)/hold_breakdown.log || { echo "hold-report: no total row"; exit 1; }

# Scan flop data pins in shift (constraints/shift.sdc): D has no effect while
# SE is high. The proof must hold with SE high and fail with SE low.
SCAN_FLOP_WORK ?= build/scan_flop
SCAN_FLOP_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: scan-flop-proof

scan-flop-proof:
	mkdir -p $(SCAN_FLOP_WORK)
	test -s $(SCAN_FLOP_LIB) || { echo "scan-flop-proof: no $(SCAN_FLOP_LIB)"; exit 1; }
	SCAN_FLOP_LIB=$(SCAN_FLOP_LIB) PROJECT_ROOT=$(CURDIR) SCAN_EN=1 \
	  yosys -c formal/scan_flop/proof.tcl > $(SCAN_FLOP_WORK)/shift.log 2>&1 || \
	  { grep ERROR $(SCAN_FLOP_WORK)/shift.log; echo "scan-flop-proof: not proved with SE high"; exit 1; }
	test `grep -c '^scan_flop: SDFH.* proved with SE at 1' $(SCAN_FLOP_WORK)/shift.log` -eq 4
	grep '^scan_flop: ' $(SCAN_FLOP_WORK)/shift.log
	if SCAN_FLOP_LIB=$(SCAN_FLOP_LIB) PROJECT_ROOT=$(CURDIR) SCAN_EN=0 \
	  yosys -c formal/scan_flop/proof.tcl > $(SCAN_FLOP_WORK)/capture.log 2>&1; \
	  then echo "scan-flop-proof: passed with SE low, where D must matter"; exit 1; fi
	grep -q 'proof did fail' $(SCAN_FLOP_WORK)/capture.log
	echo "scan-flop-proof: SE low gives a counterexample, as it must"

# Release 1.3's bench at 16 repair domains
# The sign-off bench builds the design at 8 domains. The bench takes 16 from
# a define and must then pass every run of its list, and fail the full-domain
# run with condition 5 cut to plane 0. The RTL takes 8 or 16 domains only, so
# there is no run at 4.
BENCH16_WORK   ?= build/bench_d16
BENCH16_DESIGN  = eco/eco3_design.json
BENCH16_TEST    = +test=full_branch+full_reads+full_reset +period_ns=1.25
bench16_build = rm -rf $(2) && mkdir -p $(2) && \
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DSCARBAN_REPAIR_DOMAINS=16 --Mdir $(2)/obj --cc --main --exe \
	  --prefix Vbench --top-module scarban_bist_tb -o bench --x-initial unique --x-assign unique \
	  -I$(1)/tb -I$(1)/model $(wildcard rtl/sram/*.v) $(sort $(wildcard $(1)/rtl/*.v)) \
	  $(1)/model/scarban_model.sv $(1)/tb/page_buffer.sv $(1)/tb/array_controller.sv $(1)/tb/apb_master.sv \
	  $(1)/tb/scarban_bist_tb.sv > $(2)/build.log 2>&1 && \
	make -s -C $(2)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(2)/build.log 2>&1 || \
	{ tail -20 $(2)/build.log; echo "bench-d16: build in $(2) failed"; exit 1; }

# Every run of the design file's list with the first clock's period, one log
# each under $(1)/runs. All runs go ahead, and the recipe fails at the end if
# one of them lacks BENCH PASS.
bench16_runs = mkdir -p $(1)/runs && \
	period=`jq -r '.clocks[0].period_ns' $(BENCH16_DESIGN)` && \
	jq -r '.bench.plusargs[]' $(BENCH16_DESIGN) > $(1)/runs/list.txt && \
	test -s $(1)/runs/list.txt || { echo "bench-d16: no runs in $(BENCH16_DESIGN)"; exit 1; }; \
	status=0; while read -r args; do \
	  name=`echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'`; \
	  start=`date +%s.%N`; \
	  timeout 300 $(1)/obj/bench $$args +period_ns=$$period > $(1)/runs/$$name.log 2>&1; code=$$?; \
	  seconds=`echo "$$(date +%s.%N) - $$start" | bc`; \
	  if [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $(1)/runs/$$name.log && grep -q '^BENCH PASS$$' $(1)/runs/$$name.log; \
	    then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-4s  %-45s %6.1f s  exit %d\n' $$verdict "$$name" $$seconds $$code; \
	done < $(1)/runs/list.txt; \
	[ $$status -eq 0 ] || { echo "bench-d16: a run in $(1)/runs failed"; exit 1; }

.PHONY: bench-d16 bench-d16-fault-sources bench-d16-fault

bench-d16: eco3-sources
	test -s $(ECO3_SOURCES)/rtl/rev_ties.v
	$(call bench16_build,$(ECO3_SOURCES),$(BENCH16_WORK))
	$(call bench16_runs,$(BENCH16_WORK))

# The damaged sources are a target of their own, because make expands the
# build's file list before the first line of a recipe runs. Release 1.1's
# patch is damaged, and those of releases 1.2 and 1.3 go on top of it unchanged.
bench-d16-fault-sources:
	rm -rf $(BENCH16_WORK)_fault
	mkdir -p $(BENCH16_WORK)_fault/src
	cp -r rtl model tb tests $(BENCH16_WORK)_fault/src/
	cp eco/eco1.patch $(BENCH16_WORK)_fault/eco1.patch
	patch -s -d $(BENCH16_WORK)_fault --no-backup-if-mismatch eco1.patch < eco/faults/cond5_one_plane.patch
	patch -p1 -s -d $(BENCH16_WORK)_fault/src --no-backup-if-mismatch < $(BENCH16_WORK)_fault/eco1.patch
	patch -p1 -s -d $(BENCH16_WORK)_fault/src --no-backup-if-mismatch < eco/eco2.patch
	patch -p1 -s -d $(BENCH16_WORK)_fault/src --no-backup-if-mismatch < eco/eco3.patch

bench-d16-fault: bench-d16-fault-sources
	test -s $(BENCH16_WORK)_fault/src/rtl/scarban_bist.v
	test -s $(BENCH16_WORK)_fault/src/rtl/rev_ties.v
	$(call bench16_build,$(BENCH16_WORK)_fault/src,$(BENCH16_WORK)_fault/sim)
	start=`date +%s.%N`; \
	timeout 300 $(BENCH16_WORK)_fault/sim/obj/bench $(BENCH16_TEST) > $(BENCH16_WORK)_fault/run.log 2>&1; \
	printf 'full-domain run on the damaged copy: %.1f s\n' `echo "$$(date +%s.%N) - $$start" | bc`
	if grep -q 'BENCH PASS' $(BENCH16_WORK)_fault/run.log; \
	  then tail -5 $(BENCH16_WORK)_fault/run.log; echo "bench-d16 passed condition 5 cut to plane 0"; exit 1; fi
	grep 'BENCH FAIL' $(BENCH16_WORK)_fault/run.log
