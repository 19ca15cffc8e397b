FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD ?= build

# the macro: csie (12 lanes, release 1.2) or csie16 (16 lanes), whose top holds csie's RTL at LANES = 16; make
# csie16-TARGET builds TARGET of csie16 in its own build folder
TOP ?= csie
# leave LANES empty for the rtl default
LANES ?=

# the shared RTL, and the top of csie16 only in csie16
OTHER_TOPS := rtl/csie16.sv
RTL_FILES := $(sort $(filter-out $(OTHER_TOPS),$(wildcard rtl/*.sv)) $(filter rtl/$(TOP).sv,$(OTHER_TOPS)))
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

synth: $(BUILD)/synth/$(TOP).v

# a stage reruns when the content of its inputs or its settings change, not their dates
$(BUILD)/synth.sha: FORCE
	@scripts/stamp.sh $@ $(SYNTH_INPUTS) -- $(SYNTH_SETTINGS)

lint:
	$(run-lint)

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff-bench

early: $(BUILD)/synth/$(TOP).v
	signoff run signoff/$(TOP).toml --early $(BUILD)/synth/$(TOP).v --out $(BUILD)/signoff-early

equiv: $(BUILD)/synth/$(TOP).v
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

.PHONY: ci ci-sources ci-bench ci-bench-rtl ci-macro ci-equiv ci-mutant-proof

ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci -j $(CI_JOBS)

# the routed netlist's proof, and the clone check seen to fail on a damaged netlist
ci-equiv:
	$(MAKE) equiv-final
	$(MAKE) equiv-final-clones-selftest

# the surviving mutants' proofs, csie's and csie16's, each with its failure on an observable mutant
ci-mutant-proof:
	$(MAKE) -f tests/survivor_proofs/proof.mk BUILD=$(BUILD) survivor-proofs survivor-proofs-selftest

# the sources' checks side by side with both macros' flows, each flow at its own fixed thread count
CI_SOURCE_JOBS ?= 4

ci:
	$(MAKE) -j 3 ci-sources ci-macro csie16-ci-macro

ci-sources:
	$(MAKE) model-check
	$(MAKE) ci-bench CI_JOBS=$(CI_SOURCE_JOBS)
	$(MAKE) ci-mutant-proof
	$(MAKE) csie16-ci-bench-rtl CI_JOBS=$(CI_SOURCE_JOBS)

# one macro's sources, synthesis and proof, the early sign-off of its netlist, its layout through the stream with the
# floorplan, scan and other own checks, and the routed netlist's proof
ci-macro:
	$(MAKE) lint
	$(MAKE) synth
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) ci-flow
	$(MAKE) check
	$(MAKE) own-checks-ci
	$(MAKE) ci-equiv

# csie16's bench runs on the RTL; its mutants and coverage run with make csie16-ci-bench
ci-bench-rtl:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff-ci-rtl -j $(CI_JOBS)

# csie16's targets, in its own build folder
CSIE16_BUILD := $(BUILD)/csie16

csie16-%:
	$(MAKE) TOP=csie16 BUILD=$(CSIE16_BUILD) $*
