# simulator recipes of the project's own checks, included by scripts/checks.mk
CHECK_THREADS ?= 4

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-fault

# four states from X, with the kit's models and no timing
SCAN_SIMULATOR = $(POPPY) sim -f {files} --top {top} +cycles={cycles} -nospecify --threads $(CHECK_THREADS)
XCHECK_SIMULATOR = $(POPPY) sim -f {files} --top {top} --threads $(CHECK_THREADS)

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --top $(TOP) --simulator "$(SCAN_SIMULATOR)" \
	    --platform $(PLATFORM_DIR) --scratch $(CHECK_OUT)/scan

scan-shift-selftest:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --top $(TOP) --selftest-bad --simulator "$(SCAN_SIMULATOR)" \
	    --platform $(PLATFORM_DIR) --scratch $(CHECK_OUT)/scan-selftest

xcheck:
	python3 scripts/xcheck.py --top $(TOP) --simulator "$(XCHECK_SIMULATOR)" --platform $(PLATFORM_DIR) \
	    --scratch $(CHECK_OUT)/xcheck

xcheck-fault:
	python3 scripts/xcheck.py --top $(TOP) --simulator "$(XCHECK_SIMULATOR)" --platform $(PLATFORM_DIR) \
	    --scratch $(CHECK_OUT)/xcheck-fault --fault tests/faults/bvalid_no_reset.patch
