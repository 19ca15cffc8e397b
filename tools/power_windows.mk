# power over windows of the workload run, and leakage by threshold voltage
# standalone: make -f tools/power_windows.mk power-windows CHECK_PNR=... CHECK_OUT=...
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
TOP ?= csie
CHECK_OUT ?= $(BUILD)/checks
CHECK_PNR ?= $(BUILD)/eco
POPPY ?= poppy
STA ?= sta

POWER_NETLIST ?= $(CHECK_PNR)/final.v
POWER_SPEF ?= $(CHECK_PNR)/final.spef
POWER_OUT ?= $(CHECK_OUT)/power

# Windows of the workload run at +period_ns=0.7407 (clk at 740 ps), in ns, with the port events that bound them.
# accumulate: the first element beat accepted (clk cycle 146) to the last beat accepted.
# readback: the address handshake of the first covariance read (0x2000) to the data handshake of the last (0x307c).
# In csie the accumulate window is 47,892 clk cycles long and the readback 31,676. The run has no stretch of 2,000
# clk cycles without an occasion, readback or AXI traffic. The configuration writes end at 108 ns, the occasion with
# its beam, delay and report phases runs from 107.67 ns to 82,542.93 ns, and the status and covariance reads follow
# to the end of the run at 106,042 ns. The readback is the quietest stretch, with one 32-bit read every 30 clk
# cycles and the element stream idle.
POWER_ACCUMULATE_WINDOW_csie = accumulate:107.670:35547.750:first_beat:last_beat
POWER_READBACK_WINDOW_csie = readback:82587.330:106027.570:first_covariance_read:last_covariance_response
# csie16 takes the same 8,736 beats in 35,930 clk cycles, reads back for 35,900 and ends its run at 100,348 ns. Its
# event times are those of the RTL run of the workload test, which gives csie's windows above to the picosecond.
POWER_ACCUMULATE_WINDOW_csie16 = accumulate:107.670:26695.870:first_beat:last_beat
POWER_READBACK_WINDOW_csie16 = readback:73768.010:100334.010:first_covariance_read:last_covariance_response
POWER_ACCUMULATE_WINDOW ?= $(POWER_ACCUMULATE_WINDOW_$(TOP))
POWER_READBACK_WINDOW ?= $(POWER_READBACK_WINDOW_$(TOP))
POWER_WINDOWS ?= $(POWER_ACCUMULATE_WINDOW) $(POWER_READBACK_WINDOW)

# two windows at once, one simulation thread each
POWER_SIM_JOBS ?= 2
POWER_SIMULATOR = $(POPPY) verilate --binary --timing --timescale 1ns/1ps --no-sched-zero-delay \
    -Wno-MULTITOP -Wno-fatal -Wno-lint -Wno-style --trace-saif --trace-underscore \
    --x-initial unique --x-assign unique --threads 1 --build-jobs 4 --prefix Vpower -Mdir {build} -o sim -f {files}
POWER_RUN = {build}/sim +verilator+rand+reset+2 +verilator+seed+1 {plusargs}

.PHONY: power-windows power-groups-signoff power-groups-selftest leakage leakage-by-vt

power-windows:
	$(if $(strip $(POWER_ACCUMULATE_WINDOW)),,$(error no power windows are set for $(TOP)))
	python3 scripts/power_windows.py $(POWER_NETLIST) --top $(TOP) --spef $(POWER_SPEF) --platform $(PLATFORM_DIR) \
	    --simulator "$(POWER_SIMULATOR)" --run "$(POWER_RUN)" --jobs $(POWER_SIM_JOBS) --sta $(STA) \
	    $(addprefix --window ,$(POWER_WINDOWS)) --out $(POWER_OUT)

# the sign-off's own per-instance table, split into groups; the total with the fixed figures must match its report
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
SIGNOFF_POWER_REPORT ?= $(SIGNOFF_OUT)/report.json

power-groups-signoff:
	mkdir -p $(POWER_OUT)
	python3 scripts/power_groups.py $(SIGNOFF_POWER_TABLE) --top $(TOP) --netlist $(POWER_NETLIST) \
	    --expect-total $(SIGNOFF_POWER_REPORT) -o $(POWER_OUT)/signoff_groups.tsv \
	    --detail $(POWER_OUT)/signoff_groups_detail.tsv

# a table with its largest macro row left out must fail the total check
power-groups-selftest:
	mkdir -p $(POWER_OUT)
	awk -F'\t' 'NR == 1 || !($$2 ~ /^fakeregfile/ && !done++)' $(SIGNOFF_POWER_TABLE) > $(POWER_OUT)/damaged_instances.tsv
	if python3 scripts/power_groups.py $(POWER_OUT)/damaged_instances.tsv --top $(TOP) \
	    --expect-total $(SIGNOFF_POWER_REPORT) -o $(POWER_OUT)/damaged_groups.tsv > $(POWER_OUT)/damaged_groups.log; then \
	    echo "FAIL power groups self-test: a table short of one register file passed"; exit 1; fi
	grep "^FAIL power groups" $(POWER_OUT)/damaged_groups.log
	echo "PASS power groups self-test: the short table fails the total check"

# The layout flow names its leakage-recovery stage leakage too, so make leakage brings that stage of CHECK_PNR up to
# date before the report. make leakage-by-vt only reads the netlist, and fails if it is not there.
leakage leakage-by-vt:
	mkdir -p $(POWER_OUT)/leakage
	TOP=$(TOP) NETLIST=$(POWER_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(POWER_OUT)/leakage \
	    $(STA) -no_init -no_splash -exit scripts/leakage.tcl > $(POWER_OUT)/leakage/leakage.log 2>&1; \
	    status=$$?; grep -v "^Warning" $(POWER_OUT)/leakage/leakage.log; exit $$status
