# proofs that the surviving mutants of csie (the pilot generators) and csie16 are invisible outside their cones,
# the range of an armed configuration, which the quantizer proof assumes, and each proof's failure on an observable
# mutant of the same logic
BUILD ?= build
PROVE = python3 tests/survivor_proofs/prove.py
HERE = tests/survivor_proofs
SCRATCH = $(BUILD)/survivor_proofs

.PHONY: survivor-proofs survivor-proofs-selftest

survivor-proofs:
	$(PROVE) --job pilot_state --mutation $(HERE)/pilot_state.patch --scratch $(SCRATCH)/pilot_state
	$(PROVE) --job regs_range --scratch $(SCRATCH)/regs_range
	$(PROVE) --job cross_entry --mutation $(HERE)/cross_entry.patch --scratch $(SCRATCH)/cross_entry
	$(PROVE) --job subband_mask --mutation $(HERE)/subband_mask.patch --scratch $(SCRATCH)/subband_mask
	$(PROVE) --job below_mask --mutation $(HERE)/below_mask.patch --scratch $(SCRATCH)/below_mask
	$(PROVE) --job capture_count --mutation $(HERE)/capture_count.patch --scratch $(SCRATCH)/capture_count
	$(PROVE) --job quant_enable --mutation $(HERE)/quant_enable.patch --scratch $(SCRATCH)/quant_enable

survivor-proofs-selftest:
	$(PROVE) --job pilot_state --mutation $(HERE)/pilot_idle_inverted.patch --scratch $(SCRATCH)/pilot_idle_inverted \
	    --expect-counterexample
	$(PROVE) --job regs_range --mutation $(HERE)/regs_range_empty.patch --scratch $(SCRATCH)/regs_range_empty \
	    --expect-counterexample
	$(PROVE) --job cross_entry --mutation $(HERE)/cross_entry_bus.patch --scratch $(SCRATCH)/cross_entry_bus \
	    --expect-counterexample
	$(PROVE) --job subband_mask --mutation $(HERE)/subband_mask_inverted.patch \
	    --scratch $(SCRATCH)/subband_mask_inverted --expect-counterexample
	$(PROVE) --job below_mask --mutation $(HERE)/below_mask_inverted.patch --scratch $(SCRATCH)/below_mask_inverted \
	    --expect-counterexample
	$(PROVE) --job capture_count --mutation $(HERE)/drain_short.patch --scratch $(SCRATCH)/drain_short \
	    --expect-counterexample
	$(PROVE) --job quant_enable --mutation $(HERE)/quant_header_idle.patch --scratch $(SCRATCH)/quant_header_idle \
	    --expect-counterexample
