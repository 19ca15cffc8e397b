# proof that the surviving pilot mutant is invisible at the ports, and its failure on an observable one
BUILD ?= build

.PHONY: mutant-proof mutant-proof-selftest

mutant-proof:
	python3 tests/mutant_proof/prove.py --mutation tests/mutant_proof/survivor.patch \
	    --scratch $(BUILD)/mutant_proof/survivor

mutant-proof-selftest:
	python3 tests/mutant_proof/prove.py --mutation tests/mutant_proof/idle_inverted.patch \
	    --scratch $(BUILD)/mutant_proof/idle_inverted --expect-counterexample
