# Pin map of the abstract LEF for the die integration notes

PIN_MAP_LEF  ?= $(VIEWS_DIR)/scarban_bist.lef
PIN_MAP_WORK ?= $(FLOW_WORK)/fault/pin_map

.PHONY: pin-map pin-map-fault

PIN_MAP_NOTE ?= Release 1.2 moves no pin, and its pins are those of releases 1.0 and 1.1. The register \
	that it adds, REV at 0x018, is read over the APB pins (*Scarban-BIST interface*, Register map), and its \
	spare cells have no pin.

pin-map:
	python3 scripts/pin_map.py $(PIN_MAP_LEF) -o doc/pin_map.rst --note '$(PIN_MAP_NOTE)'

# Damaged copies: $(1) must be refused with a message matching $(2), and no page written
pin_map_refuses = if python3 scripts/pin_map.py $(1) -o $(PIN_MAP_WORK)/refused.rst > $(1).log 2>&1; \
	  then cat $(1).log; echo "pin_map passed $(1)"; exit 1; fi; \
	cat $(1).log; \
	grep -q '$(2)' $(1).log || { echo "pin_map refused $(1) for another reason"; exit 1; }; \
	test ! -e $(PIN_MAP_WORK)/refused.rst || { echo "pin_map wrote a page from $(1)"; exit 1; }

pin-map-fault:
	rm -rf $(PIN_MAP_WORK)
	mkdir -p $(PIN_MAP_WORK)
	test -s $(PIN_MAP_LEF) || { echo "pin-map-fault: $(PIN_MAP_LEF) is missing or empty"; exit 1; }

	sed '/^  PIN apb_clk$$/,/^  END apb_clk$$/s/RECT .*/RECT  82.62 55.08 82.638 55.117 ;/' \
	  $(PIN_MAP_LEF) > $(PIN_MAP_WORK)/inside.lef
	$(call pin_map_refuses,$(PIN_MAP_WORK)/inside.lef,PIN apb_clk .* lies on no edge)

	sed '/^  PIN sts_irq$$/,/^  END sts_irq$$/{/RECT /d}' $(PIN_MAP_LEF) > $(PIN_MAP_WORK)/bare.lef
	$(call pin_map_refuses,$(PIN_MAP_WORK)/bare.lef,PIN sts_irq .* has no RECT or POLYGON)

	sed '/^  PIN pb0_rdata\[5\]$$/,/^  END pb0_rdata\[5\]$$/s/RECT .*/RECT  20.007 110.123 20.025 110.16 ;/' \
	  $(PIN_MAP_LEF) > $(PIN_MAP_WORK)/split.lef
	$(call pin_map_refuses,$(PIN_MAP_WORK)/split.lef,bus pb0_rdata lies on more than one edge)

	sed '/^  PIN core_clk$$/,/^  END core_clk$$/s/^\( *\)\(RECT .*\)$$/\1\2\n\1VIA 91.308 110.14 VIA45 ;/' \
	  $(PIN_MAP_LEF) > $(PIN_MAP_WORK)/via.lef
	$(call pin_map_refuses,$(PIN_MAP_WORK)/via.lef,VIA is not understood in PORT of PIN core_clk)

	$(call pin_map_refuses,$(PIN_MAP_WORK)/missing.lef,cannot read)
	@echo "pin-map-fault: every damaged copy was refused"
