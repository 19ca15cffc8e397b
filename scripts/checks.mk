# checks that the sign-off command does not make, on the layout of TOP in BUILD: csie's released layout (release
# 1.2), or csie16's with make csie16-CHECK
CHECK_OUT ?= $(BUILD)/checks
CHECK_PNR ?= $(BUILD)/pnr
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)

include tools/checks.mk
include tools/sram_clocks.mk
include tools/gate_mutants.mk
include tools/power_windows.mk

# the routed layout where it exists, else the placed one with stitched chains
SCAN_NETLIST ?= $(firstword $(wildcard $(CHECK_PNR)/final.v) $(CHECK_PNR)/3_place.v)
LAYOUT_DEF ?= $(firstword $(wildcard $(CHECK_PNR)/final.def) $(CHECK_PNR)/3_place.def)

# the sign-off run's own netlist and slow-corner parasitics
BALANCE_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
BALANCE_SPEF ?= $(SIGNOFF_OUT)/parasitics/SS.spef
# set BALANCE_IDEAL_CLOCKS=1 for a netlist without its clock tree
BALANCE_IDEAL_CLOCKS ?=
BALANCE_ENV = TOP=$(TOP) NETLIST=$(BALANCE_NETLIST) SPEF=$(BALANCE_SPEF) SDC=$(SDC_FUNC) \
              PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=flow/settings.tcl IDEAL_CLOCKS=$(BALANCE_IDEAL_CLOCKS)

# the flow settings with the macro's own settings_$(TOP).tcl over them
FANOUT_CHECK = python3 scripts/check_floorplan.py --top $(TOP) --settings flow/settings.tcl \
               --limits signoff/$(TOP).limits.toml --platform $(PLATFORM_DIR)

OWN_CHECKS = scan-shift xcheck reset-pins slvt-share stage-balance register-fanout layout-rules sram-clocks \
             sram-clocks-rtl sram-clocks-mutants power-windows leakage-by-vt ir-drop-accumulate
OWN_SELFTESTS = scan-shift-selftest xcheck-fault reset-pins-selftest slvt-share-selftest stage-balance-selftest \
                register-fanout-mutant layout-rules-mutants sram-clocks-selftest sram-clocks-mutants-selftest

.PHONY: own-checks own-checks-selftest slvt-share slvt-share-selftest stage-balance stage-balance-selftest \
        register-fanout register-fanout-mutant reset-pins reset-pins-selftest layout-rules layout-rules-mutants

# every check runs, and the target fails if any of them failed
own-checks own-checks-selftest:
	@failed=""; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_SELFTESTS)); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL $@:$$failed"; exit 1; fi; \
	echo "PASS $@"

# each reset pin reaches only its synchronizer's first D input, and no flop has a live asynchronous set or clear
RESET_NETLIST ?= $(SCAN_NETLIST)

reset-pins:
	python3 scripts/reset_pins.py --top $(TOP) $(RESET_NETLIST)

reset-pins-selftest:
	python3 scripts/reset_pins.py --top $(TOP) $(RESET_NETLIST) --selftest-bad

slvt-share:
	python3 scripts/slvt_share.py $(LAYOUT_DEF)

slvt-share-selftest:
	python3 scripts/slvt_share.py $(LAYOUT_DEF) --selftest-bad

stage-balance:
	mkdir -p $(CHECK_OUT)
	$(BALANCE_ENV) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/stage_balance.tcl \
	    > $(CHECK_OUT)/stage_balance.log 2>&1; status=$$?; \
	    grep -v "^Warning" $(CHECK_OUT)/stage_balance.log | tail -n 30; exit $$status

stage-balance-selftest:
	mkdir -p $(CHECK_OUT)
	$(BALANCE_ENV) SELFTEST_BAD=1 sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/stage_balance.tcl \
	    > $(CHECK_OUT)/stage_balance_selftest.log 2>&1; status=$$?; \
	    grep "^damage\|PASS\|FAIL\|Error" $(CHECK_OUT)/stage_balance_selftest.log; exit $$status

# the floorplan check counts register loads through buffers and inverters; only its fanout line is judged here
register-fanout:
	mkdir -p $(CHECK_OUT)
	-$(FANOUT_CHECK) $(LAYOUT_DEF) > $(CHECK_OUT)/fanout.log 2>&1
	grep "register fanout\|cannot run" $(CHECK_OUT)/fanout.log
	grep -q "^PASS register fanout" $(CHECK_OUT)/fanout.log

register-fanout-mutant:
	mkdir -p $(CHECK_OUT)
	-$(FANOUT_CHECK) --mutate fanout $(LAYOUT_DEF) > $(CHECK_OUT)/fanout_mutant.log 2>&1
	grep "^mutant\|register fanout\|cannot run" $(CHECK_OUT)/fanout_mutant.log
	grep -q "^FAIL register fanout" $(CHECK_OUT)/fanout_mutant.log

# the whole floorplan check on the routed layout: outline, keep-outs, pin sides and order, macro orientation and
# arrangement, accumulator fences, routing layers, scan chains and register fanout
layout-rules:
	mkdir -p $(CHECK_OUT)
	$(FANOUT_CHECK) $(LAYOUT_DEF) > $(CHECK_OUT)/layout_rules.log 2>&1; status=$$?; \
	    cat $(CHECK_OUT)/layout_rules.log; exit $$status

# each of these spoiled copies of the routed layout must fail the check
LAYOUT_MUTANTS = pin orient turn mirror fence layer keepout

layout-rules-mutants:
	mkdir -p $(CHECK_OUT)
	for mutant in $(LAYOUT_MUTANTS); do \
	    if $(FANOUT_CHECK) --mutate $$mutant $(LAYOUT_DEF) > $(CHECK_OUT)/layout_rules_$$mutant.log 2>&1; then \
	        echo "mutant $$mutant passed the check"; exit 1; \
	    fi; \
	    grep "^mutant\|^FAIL" $(CHECK_OUT)/layout_rules_$$mutant.log; \
	    if ! grep -q "^mutant: " $(CHECK_OUT)/layout_rules_$$mutant.log || \
	        grep -q "^FAIL cannot run" $(CHECK_OUT)/layout_rules_$$mutant.log; then \
	        echo "mutant $$mutant was not judged"; exit 1; \
	    fi; \
	done

# the lane stage balance needs the sign-off run's parasitics, so it runs with make signoff only
.PHONY: own-checks-ci
own-checks-ci:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="scan-shift xcheck reset-pins slvt-share register-fanout layout-rules \
	    sram-clocks sram-clocks-rtl sram-clocks-selftest sram-clocks-mutants"

# the project's own static drop estimate at the sign-off run's workload power, kept to compare with the sign-off
# drop figure and no longer part of the own checks
IR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(SIGNOFF_OUT)/layout/final.def \
         POWER_FILE=$(SIGNOFF_OUT)/power/instances.tsv OUT_DIR=$(CHECK_OUT)/ir
.PHONY: ir-drop ir-drop-selftest
ir-drop:
	mkdir -p $(CHECK_OUT)/ir
	$(IR_ENV) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/ir_drop.tcl \
	    > $(CHECK_OUT)/ir/ir_drop.log 2>&1; status=$$?; \
	    grep "^power\|load current\|static drop\|PASS\|FAIL" $(CHECK_OUT)/ir/ir_drop.log; exit $$status

# twenty times the workload's power must fail the check
ir-drop-selftest:
	mkdir -p $(CHECK_OUT)/ir_selftest
	$(IR_ENV) OUT_DIR=$(CHECK_OUT)/ir_selftest SELFTEST_BAD=1 openroad -no_init -no_splash -threads $(CHECK_THREADS) \
	    -exit scripts/ir_drop.tcl > $(CHECK_OUT)/ir_selftest/ir_drop_selftest.log 2>&1; status=$$?; \
	    grep "^power\|load current\|static drop\|PASS\|FAIL" $(CHECK_OUT)/ir_selftest/ir_drop_selftest.log; \
	    test $$status -eq 1 && grep -qx "FAIL ir drop" $(CHECK_OUT)/ir_selftest/ir_drop_selftest.log

# the static drop at the accumulate window's power, the figure that the integration notes give the chip as the
# block's budget: the window's table from make power-windows on the released layout, each SRAM at the specified
# figure plus its Liberty power of the window, as the sign-off power counts it; judged on the same 2.5% limit
IR_ACCUMULATE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(CHECK_PNR)/final.def MACRO_LIBERTY=1 \
                    POWER_FILE=$(CHECK_OUT)/power/accumulate/instances.tsv
.PHONY: ir-drop-accumulate ir-drop-accumulate-selftest
ir-drop-accumulate:
	mkdir -p $(CHECK_OUT)/ir_accumulate
	$(IR_ACCUMULATE_ENV) OUT_DIR=$(CHECK_OUT)/ir_accumulate openroad -no_init -no_splash -threads $(CHECK_THREADS) \
	    -exit scripts/ir_drop.tcl > $(CHECK_OUT)/ir_accumulate/ir_drop.log 2>&1; status=$$?; \
	    grep "^power\|load current\|static drop\|PASS\|FAIL" $(CHECK_OUT)/ir_accumulate/ir_drop.log; exit $$status

# a window table short of one standard cell cannot be judged
ir-drop-accumulate-selftest:
	mkdir -p $(CHECK_OUT)/ir_accumulate_selftest
	awk -F'\t' 'NR == 1 || !($$2 ~ /^INV/ && !done++)' $(CHECK_OUT)/power/accumulate/instances.tsv \
	    > $(CHECK_OUT)/ir_accumulate_selftest/short.tsv
	$(IR_ACCUMULATE_ENV) POWER_FILE=$(CHECK_OUT)/ir_accumulate_selftest/short.tsv \
	    OUT_DIR=$(CHECK_OUT)/ir_accumulate_selftest openroad -no_init -no_splash -threads $(CHECK_THREADS) \
	    -exit scripts/ir_drop.tcl > $(CHECK_OUT)/ir_accumulate_selftest/ir_drop.log 2>&1; status=$$?; \
	    grep "FAIL" $(CHECK_OUT)/ir_accumulate_selftest/ir_drop.log; \
	    test $$status -eq 2 && grep -q "^FAIL ir drop cannot run: .* lists" $(CHECK_OUT)/ir_accumulate_selftest/ir_drop.log

# latency, slew and skew of every SRAM clock pin, and the slack of each gate's enable, at SS and FF, one corner a
# session on the released layout; a report, not judged
.PHONY: sram-clock-timing
sram-clock-timing:
	mkdir -p $(CHECK_OUT)
	for corner in SS FF; do \
	    TOP=$(TOP) NETLIST=$(CHECK_PNR)/final.v SPEF=$(CHECK_PNR)/final.spef SDC=$(SDC_FUNC) \
	    PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner OUT=$(CHECK_OUT)/sram_clock_timing_$$corner.tsv \
	    sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/sram_clock_timing.tcl \
	        > $(CHECK_OUT)/sram_clock_timing_$$corner.log 2>&1 || { grep -v "^Warning" $(CHECK_OUT)/sram_clock_timing_$$corner.log | tail -n 5; exit 1; }; \
	done
	cat $(CHECK_OUT)/sram_clock_timing_SS.tsv $(CHECK_OUT)/sram_clock_timing_FF.tsv

# the committed views read as a chip takes them, one corner a session, in OpenSTA and in OpenROAD, which also reads
# the abstract; VIEWS_ROUTE=1 adds the routing trial to the SS session in OpenROAD
VIEWS_DIR ?= views
VIEWS_OUT ?= $(CHECK_OUT)/read_views
VIEWS_ROUTE ?=
.PHONY: read-views
read-views:
	mkdir -p $(VIEWS_OUT)
	for corner in ss ff; do \
	    for tool in sta openroad; do \
	        log=$(VIEWS_OUT)/$${tool}_$$corner.log; \
	        TOP=$(TOP) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_WORK=$(VIEWS_OUT)/$${tool}_$$corner \
	        VIEWS_ROUTE=$$(test $$tool$$corner = openroadss && echo "$(VIEWS_ROUTE)") PLATFORM_DIR=$(PLATFORM_DIR) \
	            $$tool -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/read_views.tcl > $$log 2>&1; \
	        status=$$?; \
	        echo "== $$tool $$corner"; grep -v "^Warning\|^\[WARNING\|^\[INFO" $$log; \
	        test $$status -eq 0 && ! grep -q "^Error\|^\[ERROR" $$log || { echo "FAIL read-views: $$tool at $$corner"; exit 1; }; \
	    done; \
	done
	echo "PASS read-views: $(TOP)'s views read at SS and FF"
