# MUTANT PROOFS
# Equivalence proofs of the mutants that survive the sign-off draw, and the
# self-test of each miter on a planted fault that changes an output.
FORMAL_MUTANTS_OUT ?= build/formal_mutants

.PHONY: prove-mutants prove-mutants-selftest

prove-mutants:
	FORMAL_MUTANTS_OUT=$(FORMAL_MUTANTS_OUT) bash scripts/prove_mutants.sh

prove-mutants-selftest:
	FORMAL_MUTANTS_OUT=$(FORMAL_MUTANTS_OUT) bash scripts/prove_mutants.sh --selftest
