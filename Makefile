FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build

# leave LANES empty for the rtl default
LANES ?=

RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL := $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
SDC_FUNC := constraints/func.sdc

# the routed netlist under proof is the released one, the layout of release 1.2, with its placement's clone report,
# proved against the RTL with the synthesis stages as hints
EQUIV_FINAL_NETLIST ?= $(BUILD)/pnr/final.v
CLONE_REPORT ?= $(BUILD)/pnr/reports/clones.txt
EQUIV_FINAL_GOLDEN ?=

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk

.PHONY: synth lint bench early equiv clean model-check FORCE

synth: $(BUILD)/synth/csie.v

# a stage reruns when the content of its inputs or its settings change, not their dates
$(BUILD)/synth.sha: FORCE
	@scripts/stamp.sh $@ $(SYNTH_INPUTS) -- $(SYNTH_SETTINGS)

lint:
	$(run-lint)

bench:
	signoff run signoff/csie.toml --only lock,design,bench --out $(BUILD)/signoff-bench

early: $(BUILD)/synth/csie.v
	signoff run signoff/csie.toml --early $(BUILD)/synth/csie.v --out $(BUILD)/signoff-early

equiv: $(BUILD)/synth/csie.v
	$(run-equiv)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth.sha $(BUILD)/lint $(BUILD)/signoff-bench $(BUILD)/signoff-early

# the model's own checks, and the rtl's constant tables against the model
model-check:
	python3 model/check_model.py
	python3 model/rtl_tables.py --check

# continuous integration: sources, bench with mutants and coverage, the released layout rebuilt at full size, and
# their checks
CI_JOBS ?= 8

.PHONY: ci ci-bench ci-equiv ci-mutant-proof

ci-bench:
	signoff run signoff/csie.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci -j $(CI_JOBS)

# the routed netlist's proof, and the clone check seen to fail on a damaged netlist
ci-equiv:
	$(MAKE) equiv-final
	$(MAKE) equiv-final-clones-selftest

# the surviving mutant's proof, and its failure on an observable mutant
ci-mutant-proof:
	$(MAKE) -f tests/mutant_proof/proof.mk BUILD=$(BUILD) mutant-proof mutant-proof-selftest

ci: model-check lint ci-bench ci-mutant-proof synth equiv ci-flow own-checks-ci ci-equiv
