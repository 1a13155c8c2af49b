# Formal proofs of the sign-off mutant draw's survivors, outside CI and sign-off: make proofs (decided) and make proofs-open (open).
#
# make proofs: mutants 109 and 101, each checked by bmc to 200 steps and by pdr, on the survivor
#   (both must pass) and on a variant that must differ (both must fail with a counterexample).
#   The target fails unless all eight runs go as expected; a time-out or an unknown is a miss.
# make proofs-open: mutant 9 (microcode SRAM chip enable stuck at 1) by pdr with a time-out of
#   1,400 s. It prints UNDECIDED when the time runs out, and then fails: an undecided proof is no pass.
# The mutants are copies of rtl/ under build/formal/rtl/, made from formal/mutants/*.patch by
# formal/make_mutant.sh; rtl/ itself is never edited. Everything else goes to build/formal/.

FORMAL_RUN := bash formal/run_proof.sh
FORMAL_RESULTS := build/formal/results.txt
FORMAL_OPEN_RESULTS := build/formal/results_open.txt

.PHONY: proofs-open

proofs:
	@mkdir -p build/formal
	@for m in m109 m109_word4 m101 m101_early; do bash formal/make_mutant.sh $$m || exit 1; done
	@rm -f $(FORMAL_RESULTS); start=$$(date +%s); status=0; \
	$(FORMAL_RUN) p109 mutant_bmc  pass "mutant 109: ARRFAIL decode takes word 5 of every area" $(FORMAL_RESULTS) || status=1; \
	$(FORMAL_RUN) p109 mutant_pdr  pass "mutant 109: ARRFAIL decode takes word 5 of every area" $(FORMAL_RESULTS) || status=1; \
	$(FORMAL_RUN) p109 variant_bmc fail "variant: ARRFAIL decode takes word 4 of every area" $(FORMAL_RESULTS) || status=1; \
	$(FORMAL_RUN) p109 variant_pdr fail "variant: ARRFAIL decode takes word 4 of every area" $(FORMAL_RESULTS) || status=1; \
	$(FORMAL_RUN) p101 mutant_bmc  pass "mutant 101: lane 3's block register loads on the inverse of read start" $(FORMAL_RESULTS) || status=1; \
	$(FORMAL_RUN) p101 mutant_pdr  pass "mutant 101: lane 3's block register loads on the inverse of read start" $(FORMAL_RESULTS) || status=1; \
	$(FORMAL_RUN) p101 variant_bmc fail "variant: as 101, the allocator takes the register one edge earlier" $(FORMAL_RESULTS) || status=1; \
	$(FORMAL_RUN) p101 variant_pdr fail "variant: as 101, the allocator takes the register one edge earlier" $(FORMAL_RESULTS) || status=1; \
	echo "proofs: $$(( $$(date +%s) - start )) s in all; one line a run in $(FORMAL_RESULTS)"; \
	if [ $$status = 0 ]; then \
	  echo "PROOFS PASS: mutants 109 and 101 equal the RTL (bmc, 200 steps, and pdr), and both variants give counterexamples"; \
	else \
	  echo "PROOFS FAIL: a run above marked MISS did not give the expected result"; \
	fi; \
	exit $$status

proofs-open:
	@mkdir -p build/formal
	@bash formal/make_mutant.sh m9
	@rm -f $(FORMAL_OPEN_RESULTS); \
	if $(FORMAL_RUN) p9 mutant pass "mutant 9: microcode SRAM chip enable stuck at 1" $(FORMAL_OPEN_RESULTS); then \
	  echo "PROOFS-OPEN PASS: mutant 9 is proved equal to the RTL"; \
	elif grep -q UNDECIDED $(FORMAL_OPEN_RESULTS); then \
	  echo "UNDECIDED: mutant 9 (microcode SRAM chip enable stuck at 1) is not proved, and this target fails"; \
	  exit 1; \
	elif grep -q 'FAIL, counterexample' $(FORMAL_OPEN_RESULTS); then \
	  echo "PROOFS-OPEN FAIL: mutant 9 differs from the RTL in the counterexample named above"; \
	  exit 1; \
	else \
	  echo "PROOFS-OPEN FAIL: the proof of mutant 9 did not run to an answer (see the line above)"; \
	  exit 1; \
	fi
