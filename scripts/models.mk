# Timing models of the hand-off views against the released netlist and SPEF

MODEL_WORK         ?= $(FLOW_WORK)/model_compare
MODEL_TABLE        ?= $(VIEWS_DIR)/model_compare.txt
MODEL_FAULT_WORK   ?= $(FLOW_WORK)/fault/model_compare

.PHONY: model-compare model-compare-fault model-compare-off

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

# The same bar off the models' own conditions: the interface's driver on
# every data input, then 10 fF (between two points of the tables) and 20 fF
# (a point) on every output
MODEL_OFF = driver:MODEL_DRIVING_CELL=BUFx4_ASAP7_75t_L load10:MODEL_LOAD=10 load20:MODEL_LOAD=20

model-compare-off:
	status=0; for run in $(MODEL_OFF); do \
	  $(MAKE) model-compare MODEL_WORK=$(FLOW_WORK)/model_compare_$${run%%:*} \
	    MODEL_TABLE=$(VIEWS_DIR)/model_compare_$${run%%:*}.txt $${run#*:} || status=1; \
	done; exit $$status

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
