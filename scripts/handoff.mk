# Hand-off SDCs of the released layout and their check

FLOW_WORK    ?= build/flow
FLOW_RESULTS ?= $(FLOW_WORK)/results/asap7/scarban_bist/base
VIEWS_DIR    ?= $(FLOW_WORK)/views

HANDOFF_DB        ?= $(FLOW_RESULTS)/$(RELEASED).odb
HANDOFF_SPEF      ?= $(HANDOFF_DB:.odb=.spef)
HANDOFF_NETLIST   ?= $(VIEWS_DIR)/scarban_bist.v
HANDOFF_VIEW_SPEF ?= $(VIEWS_DIR)/scarban_bist.spef
HANDOFF_WORK      ?= $(FLOW_WORK)/handoff
HANDOFF_CORNERS   ?= SS FF
HANDOFF_TIMEOUT    = timeout 900

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-fault

# One SDC per mode, its reference pins picked at SS, TT and FF together
handoff-sdc:
	test -s $(HANDOFF_DB) || { echo "handoff-sdc: no database $(HANDOFF_DB)"; exit 1; }
	test -s $(HANDOFF_SPEF) || { echo "handoff-sdc: no SPEF $(HANDOFF_SPEF)"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	set -e; for mode in func shift; do \
	  rm -f $(VIEWS_DIR)/scarban_bist_$$mode.sdc; \
	  HANDOFF_MODE=$$mode HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
	    HANDOFF_OUT=$(VIEWS_DIR)/scarban_bist_$$mode.sdc \
	    $(HANDOFF_TIMEOUT) openroad -no_init -threads 4 -exit scripts/handoff_sdc.tcl; \
	  test -s $(VIEWS_DIR)/scarban_bist_$$mode.sdc; done

# Project SDC on the database in openroad, then the hand-off SDC on the views
# in plain sta, each mode and corner in sessions of their own
# Project session: $(1) mode, $(2) corner, $(3) stem of its slacks and log.
# Hand-off session: $(1) mode, $(2) corner, $(3) SDC, $(4) stem of the
# project's slacks, $(5) stem of its log.
handoff_project = HANDOFF_ROLE=project HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$(HANDOFF_DB) \
	HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SLACKS=$(3).slacks \
	$(HANDOFF_TIMEOUT) openroad -no_init -threads 4 -exit scripts/handoff_sdc_check.tcl > $(3).project.log 2>&1
handoff_compare = HANDOFF_ROLE=handoff HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	HANDOFF_SPEF=$(HANDOFF_VIEW_SPEF) HANDOFF_SDC=$(3) HANDOFF_SLACKS=$(4).slacks \
	$(HANDOFF_TIMEOUT) sta -no_splash -threads 4 -exit scripts/handoff_sdc_check.tcl > $(5).handoff.log 2>&1

handoff-sdc-check:
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/*.slacks $(HANDOFF_WORK)/*.log $(HANDOFF_WORK)/handoff_sdc_check.txt
	status=0; for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	  stem=$(HANDOFF_WORK)/$${mode}_$$corner; \
	  if ! $(call handoff_project,$$mode,$$corner,$$stem); then \
	    tail -n 20 $$stem.project.log; echo "handoff-sdc-check: project SDC failed, $$mode $$corner"; status=1; continue; fi; \
	  $(call handoff_compare,$$mode,$$corner,$(VIEWS_DIR)/scarban_bist_$$mode.sdc,$$stem,$$stem) || \
	    { tail -n 20 $$stem.handoff.log; status=1; }; \
	done; done; \
	cat $(HANDOFF_WORK)/*.handoff.log | awk '/^(PASS|FAIL) / || (/^result / && !header++)' \
	  > $(HANDOFF_WORK)/handoff_sdc_check.txt; \
	cat $(HANDOFF_WORK)/handoff_sdc_check.txt; exit $$status

# The check must fail on a hand-off SDC with one budget 5 ps late, on one
# that sources a file, and on one that names a port the design lacks
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-sdc-check-fault:
	mkdir -p $(HANDOFF_FAULT)
	rm -f $(HANDOFF_FAULT)/*
	sed '0,/ -max 680 /s// -max 685 /' $(VIEWS_DIR)/scarban_bist_func.sdc > $(HANDOFF_FAULT)/budget.sdc
	if cmp -s $(VIEWS_DIR)/scarban_bist_func.sdc $(HANDOFF_FAULT)/budget.sdc; then \
	  echo "handoff-sdc-check-fault: no -max 680 budget to move"; exit 1; fi
	sed "/^# Clock trees/i $$(grep -m1 '^source ' constraints/func.sdc)" $(VIEWS_DIR)/scarban_bist_func.sdc \
	  > $(HANDOFF_FAULT)/source.sdc
	grep -q '^source ' $(HANDOFF_FAULT)/source.sdc
	cp $(VIEWS_DIR)/scarban_bist_func.sdc $(HANDOFF_FAULT)/name.sdc
	echo 'set_false_path -hold -from [get_ports pb9_rdata*]' >> $(HANDOFF_FAULT)/name.sdc
	$(call handoff_project,func,SS,$(HANDOFF_FAULT)/func_SS) || { cat $(HANDOFF_FAULT)/func_SS.project.log; exit 1; }
	set -e; for fault in budget source name; do \
	  if $(call handoff_compare,func,SS,$(HANDOFF_FAULT)/$$fault.sdc,$(HANDOFF_FAULT)/func_SS,$(HANDOFF_FAULT)/$$fault); then \
	    cat $(HANDOFF_FAULT)/$$fault.handoff.log; echo "handoff_sdc_check passed the $$fault fault"; exit 1; fi; \
	  grep '^FAIL ' $(HANDOFF_FAULT)/$$fault.handoff.log; done
	grep -q '^FAIL  func SS page_in: setup differs by -5\.[0-9]* ps' $(HANDOFF_FAULT)/budget.handoff.log
	grep -q '^FAIL  func SS line [0-9]* sources a file' $(HANDOFF_FAULT)/source.handoff.log
	grep -q "^FAIL  func SS read_sdc: Warning.* port 'pb9_rdata\*' not found" $(HANDOFF_FAULT)/name.handoff.log
