# Timing models of the hand-off views against the released netlist and SPEF

MODEL_WORK         ?= $(FLOW_WORK)/model_compare
MODEL_TABLE        ?= $(VIEWS_DIR)/model_compare.txt
MODEL_FAULT_WORK   ?= $(FLOW_WORK)/fault/model_compare
MODEL_RELEASE_WORK ?= $(FLOW_WORK)/fault/model_release

# Commit of release 1.0, whose flow/views.tcl wrote one library a corner
MODEL_RELEASE_COMMIT = 4f54525

.PHONY: model-compare model-compare-fault model-compare-release-1.0

# One sta session: corner $(1), session $(2), work folder $(3), more variables $(4)
model_session = MODEL_CORNER=$(1) MODEL_SESSION=$(2) MODEL_VIEWS=$(VIEWS_DIR) MODEL_WORK=$(3) $(4) \
	timeout 900 sta -no_init -no_splash -threads 4 -exit scripts/model_compare.tcl > $(3)/$(2)_$(1).log 2>&1 \
	|| { echo "model_compare: $(2) session at $(1) exited with $$?, log in $(3)/$(2)_$(1).log"; \
	grep '^Error' $(3)/$(2)_$(1).log; false; }

# Each corner in a flat and a model session of its own. Every corner runs,
# and the target fails at the end on any miss.
model-compare:
	rm -rf $(MODEL_WORK)
	mkdir -p $(MODEL_WORK)
	status=0; for corner in slow typical fast; do \
	  $(call model_session,$$corner,flat,$(MODEL_WORK)) || status=1; \
	  $(call model_session,$$corner,model,$(MODEL_WORK)) || status=1; \
	done; \
	echo "# Written by make model-compare with scripts/model_compare.tcl" > $(MODEL_TABLE) || status=1; \
	for corner in slow typical fast; do \
	  cat $(MODEL_WORK)/compare_$$corner.txt >> $(MODEL_TABLE) || status=1; echo >> $(MODEL_TABLE); \
	done; \
	cat $(MODEL_TABLE); exit $$status

# Copies of the slow models with two arcs 100 ps off: the late model's
# arr_ack rise setup table is 100 ps longer, and the early model's arr_req
# clock-to-output tables 100 ps shorter. The comparison must fail on the
# command_in setup and command_out hold rows, and on them alone.
model-compare-fault:
	rm -rf $(MODEL_FAULT_WORK)
	mkdir -p $(MODEL_FAULT_WORK)
	awk '/^ *pin\("arr_ack"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
	  setup && match($$0, /values\("[-0-9., ]+"\)/) { count = split(substr($$0, RSTART + 8, RLENGTH - 10), values, / *, */); \
	    text = ""; for (i = 1; i <= count; i++) text = text (i > 1 ? ", " : "") sprintf("%.5f", values[i] + 100); \
	    $$0 = substr($$0, 1, RSTART - 1) "values(\"" text "\")" substr($$0, RSTART + RLENGTH); \
	    pin = 0; setup = 0 } 1' \
	  $(VIEWS_DIR)/scarban_bist_slow_late.lib > $(MODEL_FAULT_WORK)/scarban_bist_slow_late.lib
	test "$$(diff $(VIEWS_DIR)/scarban_bist_slow_late.lib $(MODEL_FAULT_WORK)/scarban_bist_slow_late.lib | grep -c '^>')" = 1
	awk '/^ *pin\("arr_req"\)/ { pin = 1 } pin && /timing_type : rising_edge/ { edge = 1 } \
	  edge && /^ *cell_(rise|fall)\(/ { table = 1 } \
	  table && match($$0, /values\("[-0-9., ]+"\)/) { count = split(substr($$0, RSTART + 8, RLENGTH - 10), values, / *, */); \
	    text = ""; for (i = 1; i <= count; i++) text = text (i > 1 ? ", " : "") sprintf("%.5f", values[i] - 100); \
	    $$0 = substr($$0, 1, RSTART - 1) "values(\"" text "\")" substr($$0, RSTART + RLENGTH); \
	    table = 0; if (++tables == 2) { pin = 0; edge = 0 } } 1' \
	  $(VIEWS_DIR)/scarban_bist_slow_early.lib > $(MODEL_FAULT_WORK)/scarban_bist_slow_early.lib
	test "$$(diff $(VIEWS_DIR)/scarban_bist_slow_early.lib $(MODEL_FAULT_WORK)/scarban_bist_slow_early.lib | grep -c '^>')" = 2
	$(call model_session,slow,flat,$(MODEL_FAULT_WORK))
	if $(call model_session,slow,model,$(MODEL_FAULT_WORK),MODEL_LATE_LIB=$(MODEL_FAULT_WORK)/scarban_bist_slow_late.lib \
	  MODEL_EARLY_LIB=$(MODEL_FAULT_WORK)/scarban_bist_slow_early.lib); \
	  then cat $(MODEL_FAULT_WORK)/compare_slow.txt; echo "model_compare passed models with edited arcs"; exit 1; fi
	cat $(MODEL_FAULT_WORK)/compare_slow.txt
	grep -q '^FAIL  slow     command_in   setup ' $(MODEL_FAULT_WORK)/compare_slow.txt
	grep -q '^FAIL  slow     command_out  hold ' $(MODEL_FAULT_WORK)/compare_slow.txt
	test "$$(grep -c '^FAIL' $(MODEL_FAULT_WORK)/compare_slow.txt)" = 2

# The models that release 1.0's flow/views.tcl writes from the same layout,
# one library a corner, read for both analyses. They are optimistic on the
# input checks and on output hold, and the comparison must fail on them.
model-compare-release-1.0:
	rm -rf $(MODEL_RELEASE_WORK)
	mkdir -p $(MODEL_RELEASE_WORK)
	git show $(MODEL_RELEASE_COMMIT):flow/views.tcl > $(MODEL_RELEASE_WORK)/views.tcl
	set -e; for corner in slow typical fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath $(MODEL_RELEASE_WORK))/views.tcl RUN_LOG_NAME_STEM=views_release_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(abspath $(MODEL_RELEASE_WORK)) PROJECT_SDC_FILE=$(CURDIR)/constraints/func.sdc; \
	  test -s $(MODEL_RELEASE_WORK)/scarban_bist_$$corner.lib; done
	passed=0; for corner in slow typical fast; do \
	  $(call model_session,$$corner,flat,$(MODEL_RELEASE_WORK)) || exit 1; \
	  if $(call model_session,$$corner,model,$(MODEL_RELEASE_WORK),MODEL_LATE_LIB=$(abspath $(MODEL_RELEASE_WORK))/scarban_bist_$$corner.lib \
	    MODEL_EARLY_LIB=$(abspath $(MODEL_RELEASE_WORK))/scarban_bist_$$corner.lib); then passed=$$((passed + 1)); fi; \
	  test -s $(MODEL_RELEASE_WORK)/compare_$$corner.txt || exit 1; \
	done; \
	for corner in slow typical fast; do cat $(MODEL_RELEASE_WORK)/compare_$$corner.txt; done > $(MODEL_RELEASE_WORK)/model_compare.txt; \
	grep '^FAIL' $(MODEL_RELEASE_WORK)/model_compare.txt; \
	if [ $$passed -gt 0 ]; then echo "model_compare passed release 1.0's models at $$passed corners"; exit 1; fi
