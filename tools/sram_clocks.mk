# clock-pin activity of the SRAM macros in the workload run, with the simulator's verilate command
SRAM_CLOCKS_THREADS ?= 4
SRAM_CLOCKS_NETLIST ?= $(CHECK_PNR)/final.v
SRAM_CLOCKS_ALLOW_EXTRA ?= 0

# the ungated input of the selftest: release 1.1's RTL (under the current top file of a macro that release 1.1 did
# not have, such as csie16), another RTL folder, or a netlist when one is named
SRAM_CLOCKS_UNGATED_COMMIT ?= 2796fd6
SRAM_CLOCKS_SELFTEST_RTL ?=
SRAM_CLOCKS_SELFTEST_NETLIST ?=

.PHONY: sram-clocks sram-clocks-rtl sram-clocks-selftest

SRAM_CLOCKS_BUILD = $(POPPY) verilate --binary --timing --timescale 1ns/1ps --no-sched-zero-delay \
    --top-module {top} -Mdir {build} -o sim -j $(SRAM_CLOCKS_THREADS) -f {files}
SRAM_CLOCKS_RUN = {build}/sim {plusargs}
SRAM_CLOCKS = python3 scripts/sram_clocks.py --top $(TOP) --build "$(SRAM_CLOCKS_BUILD)" \
    --simulator "$(SRAM_CLOCKS_RUN)" --allow-extra $(SRAM_CLOCKS_ALLOW_EXTRA)

sram-clocks:
	$(SRAM_CLOCKS) --netlist $(SRAM_CLOCKS_NETLIST) --platform $(PLATFORM_DIR) --scratch $(CHECK_OUT)/sram_clocks

sram-clocks-rtl:
	$(SRAM_CLOCKS) --rtl $(RTL) --scratch $(CHECK_OUT)/sram_clocks_rtl

# the check must judge the ungated input a fail (exit 1); a run that cannot be judged (exit 2) fails the selftest
sram-clocks-selftest:
ifeq ($(SRAM_CLOCKS_SELFTEST_NETLIST),)
ifeq ($(SRAM_CLOCKS_SELFTEST_RTL),)
	rm -rf $(BUILD)/rtl_1_1
	mkdir -p $(BUILD)/rtl_1_1
	git cat-file -e $(SRAM_CLOCKS_UNGATED_COMMIT)^{commit} 2>/dev/null || \
	    { test "$$(git rev-parse --is-shallow-repository)" = true && git fetch -q --unshallow; } || true
	git archive $(SRAM_CLOCKS_UNGATED_COMMIT) rtl | tar -x -C $(BUILD)/rtl_1_1
	# csie16's top, which release 1.1 lacks, without the parameter that release 1.1's csie lacks too
	test -f $(BUILD)/rtl_1_1/rtl/$(TOP).sv || \
	    perl -0pe "s/,\s*\.SB_SELECT_REGISTERED\s*\(1'b1\)//" rtl/$(TOP).sv > $(BUILD)/rtl_1_1/rtl/$(TOP).sv
endif
	$(SRAM_CLOCKS) --rtl $(or $(SRAM_CLOCKS_SELFTEST_RTL),$(BUILD)/rtl_1_1/rtl) \
	    --scratch $(CHECK_OUT)/sram_clocks_selftest; status=$$?; \
	    test $$status -eq 1 || { echo "the ungated RTL ended with exit $$status, not 1"; exit 1; }
else
	$(SRAM_CLOCKS) --netlist $(SRAM_CLOCKS_SELFTEST_NETLIST) --platform $(PLATFORM_DIR) \
	    --scratch $(CHECK_OUT)/sram_clocks_selftest; status=$$?; \
	    test $$status -eq 1 || { echo "the ungated netlist ended with exit $$status, not 1"; exit 1; }
endif
