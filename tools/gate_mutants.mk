# gating mutants of the SRAM clocks, run with the simulator templates of tools/sram_clocks.mk
GATE_MUTANTS_OUT ?= $(CHECK_OUT)/gate_mutants
GATE_MUTANTS_HARMLESS ?= tests/power/gate_mutants/harmless/comment_only.patch

.PHONY: sram-clocks-mutants sram-clocks-mutants-selftest

GATE_MUTANTS = python3 scripts/gate_mutants.py --top $(TOP) --build "$(SRAM_CLOCKS_BUILD)" \
    --simulator "$(SRAM_CLOCKS_RUN)" --allow-extra $(SRAM_CLOCKS_ALLOW_EXTRA)

sram-clocks-mutants:
	$(GATE_MUTANTS) --scratch $(GATE_MUTANTS_OUT)/mutants

# the harmless patch must be reported as a survivor (exit 1); any other exit fails the selftest
sram-clocks-mutants-selftest:
	$(GATE_MUTANTS) --scratch $(GATE_MUTANTS_OUT)/selftest $(GATE_MUTANTS_HARMLESS); status=$$?; \
	    test $$status -eq 1 || { echo "the harmless patch ended with exit $$status, not 1"; exit 1; }; \
	    awk -F '\t' '$$1 == "$(basename $(notdir $(GATE_MUTANTS_HARMLESS)))" && $$2 == "survived" { found = 1 } \
	        END { exit !found }' $(GATE_MUTANTS_OUT)/selftest/gate_mutants.tsv || \
	    { echo "the harmless patch is not listed as survived"; exit 1; }
