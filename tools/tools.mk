GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis
SYNTH_THREADS := 8
SYNTH_LEAK_PRICE ?= 0.05
SYNTH_INPUTS := $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk scripts/cell_count.py
SYNTH_SETTINGS = "$(shell $(GATESYN) --version)" PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(TOP) LANES=$(LANES) \
                  LEAK_PRICE=$(SYNTH_LEAK_PRICE)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.sha
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	SYNTH_OUT=$(BUILD)/synth SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_PARAMETERS="$(if $(LANES),LANES=$(LANES))" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(GATESYN) tools/synth.tcl > $(BUILD)/synth/log.txt 2>&1 || { tail -n 30 $(BUILD)/synth/log.txt; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(BUILD)/synth/log.txt
	cp $@ $(BUILD)/synth/equiv/in/$(TOP).v
	python3 scripts/cell_count.py $@ --top $(TOP) $(RTL) > $(BUILD)/synth/cells.txt
	head -n 8 $(BUILD)/synth/cells.txt

# lint on the rtl, with port-only models of the kit cells it instantiates and the bench's macro models
LINT_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib)

define run-lint
mkdir -p $(BUILD)/lint
python3 scripts/liberty_stubs.py $(addprefix --lib ,$(LINT_LIBS)) $(RTL) > $(BUILD)/lint/cells.v
$(GATESYN) lint --top $(TOP) --rules chip --empty-blackboxes $(addprefix --ours ,$(BUILD)/lint/cells.v $(wildcard tb/macros/*.v)) $(RTL)
endef

comma := ,
space := $(subst ,, )

# equivalence of the synthesized netlist with the rtl, run in the real folder with the inputs one level below
EQUIV_DIR = $(realpath $(BUILD))/synth/equiv
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(addsuffix _$(vt)_SS_nldm_2*.lib*,AO INVBUF OA SEQ SIMPLE)))) \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

define run-equiv
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(TOP).v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/findings.txt && echo dont_care || echo free)"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'axi_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_n: 0, axi_rst_n: 0}"; \
  echo "reset_cycles: 16"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(SYNTH_THREADS)"; \
  echo "budget_wall_s: 3600"; \
  echo "report_json: report.json"; \
  echo "log_file: log.txt"; } > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml
endef

# equivalence of the routed netlist with the rtl, on copies, in a folder of its own
# The layout drives scan_out from the stitched chains while the rtl ties it low, so the port is taken off the
# reference and off a copy of the netlist. scan_en is held low.
# Register clones of placement have no partner in the rtl, so the proof runs on a copy in which each clone is
# removed and its loads are moved to its original's QN.
EQUIV_FINAL_DIR = $(realpath $(BUILD))/equiv_final
EQUIV_FINAL_THREADS ?= 8
EQUIV_FINAL_BUDGET ?= 300
# the netlist under proof, the placement's clone report and the synthesis whose stages serve as hints
EQUIV_FINAL_NETLIST ?= $(BUILD)/pnr/final.v
CLONE_REPORT ?= $(BUILD)/pnr/reports/clones.txt
EQUIV_HINTS ?= $(BUILD)/synth
# The reference is the RTL, or with EQUIV_FINAL_GOLDEN a synthesized netlist of it, whose own proof against the RTL
# is make equiv. An ECO's netlist descends from an older synthesis, whose stages do not lead to the changed RTL: the
# proof against the RTL was undecided after 900 s, and against the new synthesized netlist it ends in seconds.
EQUIV_FINAL_GOLDEN ?=

drop-scan-out = perl -0pe 's/,(\s*)scan_out\)/)/ or die "no scan_out in the port list\n"; \
           s/^(\s*)output(\s+\[15:0\]\s+)scan_out;$$/$$1wire$$2scan_out;/m or die "no scan_out output\n"' $(1) > $(2)

define run-equiv-final
test -z "$(filter-out 12,$(LANES))" || { echo "the reference is the rtl default of 12 lanes, not LANES=$(LANES)"; exit 1; }
test -f $(1) || { echo "$(1) is missing: run the layout flow first"; exit 1; }
rm -rf $(2)
mkdir -p $(2)/in

$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --threads $(EQUIV_FINAL_THREADS) \
    -o $(2)/in/ref.v --findings $(2)/findings.txt $(RTL) > $(2)/ref_log.txt 2>&1 || { tail -n 20 $(2)/ref_log.txt; exit 1; }

python3 scripts/clone_pairs.py $(1) --report $(CLONE_REPORT) -o $(2)/clones.txt --merged $(2)/merged.v
$(call drop-scan-out,$(2)/merged.v,$(2)/in/$(TOP).v)

$(if $(EQUIV_FINAL_GOLDEN),$(call drop-scan-out,$(EQUIV_FINAL_GOLDEN),$(2)/in/golden.v))
$(if $(EQUIV_FINAL_GOLDEN),,cp -r $(EQUIV_HINTS)/equiv/in/stages $(2)/in/stages)
$(if $(EQUIV_FINAL_GOLDEN),,cp $(EQUIV_HINTS)/$(TOP).v $(2)/in/stages/synthesized.v)

{ echo "input_paths:"; \
  echo "  - ['in/$(if $(EQUIV_FINAL_GOLDEN),golden,ref).v', 'in/ref.v.boxes']"; \
  echo "  - ['in/$(TOP).v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: $(if $(EQUIV_FINAL_GOLDEN),free,$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/findings.txt && echo dont_care || echo free))"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk', 'axi_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {rst_n: 0, axi_rst_n: 0}"; \
  echo "reset_cycles: 16"; \
  $(if $(EQUIV_FINAL_GOLDEN),,echo "hints: ['in/stages']";) \
  echo "threads: $(EQUIV_FINAL_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_FINAL_BUDGET)"; \
  echo "report_json: report.json"; \
  echo "log_file: log.txt"; } > $(2)/job.yaml
endef

.PHONY: equiv-final equiv-final-selftest equiv-final-clones-selftest

# The clone check finds every clone in the placement's clone report, of its original's flop function, with D,
# clock and scan enable from its original's sources through buffers and inverters of the same parity. So a clone
# holds its original's value from their first shared clock edge on, and the proof of the merged copy stands for
# the routed netlist. Clones on the free-running clock take that edge during reset. The broadcast register's
# clones sit behind its clock gate and may power up with other values than their original until its first load,
# which the proof does not cover.
equiv-final:
	$(call run-equiv-final,$(EQUIV_FINAL_NETLIST),$(EQUIV_FINAL_DIR))
	cd $(EQUIV_FINAL_DIR) && $(EQCHECK) --config job.yaml > run.txt 2>&1; status=$$?; \
	    grep -h "Verdict\|diagnosis" $(EQUIV_FINAL_DIR)/run.txt; exit $$status

# Inverting the buffer that drives irq must end as a difference (exit 1). An undecided run (exit 2) fails the
# selftest too, because the intact netlist can end that way as well.
equiv-final-selftest:
	rm -rf $(EQUIV_FINAL_DIR)_selftest
	mkdir -p $(EQUIV_FINAL_DIR)_selftest
	perl -0pe 's/\bBUF(x\d+_ASAP7_75t_\w+\s+\S+\s+\(\.A\([^()]*\),\s*\.Y\(irq\)\))/INV$$1/ or die "no buffer drives irq\n"' \
	    $(EQUIV_FINAL_NETLIST) > $(EQUIV_FINAL_DIR)_selftest/damaged.v
	$(call run-equiv-final,$(EQUIV_FINAL_DIR)_selftest/damaged.v,$(EQUIV_FINAL_DIR)_selftest/run)
	cd $(EQUIV_FINAL_DIR)_selftest/run && $(EQCHECK) --config job.yaml > run.txt 2>&1; status=$$?; \
	    grep -h "Verdict" run.txt; test $$status -eq 1 || { echo "the damaged netlist ended with exit $$status, not 1"; exit 1; }

# a clone whose D is moved to the D net of another register must fail the clone check
equiv-final-clones-selftest:
	rm -rf $(EQUIV_FINAL_DIR)_clones_selftest
	mkdir -p $(EQUIV_FINAL_DIR)_clones_selftest
	python3 scripts/clone_pairs.py $(EQUIV_FINAL_NETLIST) --report $(CLONE_REPORT) \
	    --damage $(EQUIV_FINAL_DIR)_clones_selftest/damaged.v
	python3 scripts/clone_pairs.py $(EQUIV_FINAL_DIR)_clones_selftest/damaged.v --report $(CLONE_REPORT) \
	    --merged $(EQUIV_FINAL_DIR)_clones_selftest/merged.v; status=$$?; \
	    test $$status -eq 1 || { echo "the damaged netlist ended with exit $$status, not 1"; exit 1; }
