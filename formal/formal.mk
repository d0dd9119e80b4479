# FORMAL
# Proof of the sequencer's clock gate covering assertions over every input
# sequence, and its self-test on copies with one gate enable term deleted.
FORMAL_OUT ?= build/formal

.PHONY: prove-covering prove-covering-selftest

prove-covering:
	FORMAL_OUT=$(FORMAL_OUT) bash scripts/prove_covering.sh

# The bank gate fault needs a counterexample of over 8,000 cycles, so this
# target takes a few minutes.
prove-covering-selftest:
	FORMAL_OUT=$(FORMAL_OUT) bash scripts/prove_covering.sh --selftest
