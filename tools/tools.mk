GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis
SYNTH_THREADS := 8
SYNTH_LEAK_PRICE ?= 0.05
SYNTH_INPUTS := $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk scripts/cell_count.py
SYNTH_SETTINGS = "$(shell $(GATESYN) --version)" PLATFORM_DIR=$(PLATFORM_DIR) LANES=$(LANES) \
                  LEAK_PRICE=$(SYNTH_LEAK_PRICE)

$(BUILD)/synth/csie.v: $(BUILD)/synth.sha
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	SYNTH_OUT=$(BUILD)/synth SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_PARAMETERS="$(if $(LANES),LANES=$(LANES))" SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(GATESYN) tools/synth.tcl > $(BUILD)/synth/log.txt 2>&1 || { tail -n 30 $(BUILD)/synth/log.txt; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(BUILD)/synth/log.txt
	cp $@ $(BUILD)/synth/equiv/in/csie.v
	python3 scripts/cell_count.py $@ --top csie $(RTL) > $(BUILD)/synth/cells.txt
	head -n 8 $(BUILD)/synth/cells.txt

# lint on the rtl, with port-only models of the kit cells it instantiates and the bench's macro models
LINT_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib)

define run-lint
mkdir -p $(BUILD)/lint
python3 scripts/liberty_stubs.py $(addprefix --lib ,$(LINT_LIBS)) $(RTL) > $(BUILD)/lint/cells.v
$(GATESYN) lint --top csie --rules chip --empty-blackboxes $(addprefix --ours ,$(BUILD)/lint/cells.v $(wildcard tb/macros/*.v)) $(RTL)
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
  echo "  - ['in/csie.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: 'csie'"; \
  echo "verilog_design2_top: 'csie'"; \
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
