# Scarban-BIST build and sign-off targets
SHELL := /bin/bash
ROOT := $(CURDIR)
SIGNOFF_CONFIG := signoff/scarban_bist.toml

.PHONY: all bench function early check-floorplan ci signoff model

all: place

# Bench, design rules and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

include flow/flow.mk
