# ============================================================================
# formal.mk
# Equivalence proofs of mutants that change no output
# ============================================================================

PYTHON        ?= python3
FORMAL_BUILD  ?= $(abspath build/formal)
FORMAL_PROOFS := mutant_01 mutant_04

# proofs whose unchanged module carries added observation wires
FORMAL_REFERENCES := mutant_04

.PHONY: formal

# Each proof runs twice: against the mutant, where it must hold, and against
# a fault of the same module, where it must fail.
formal:
	mkdir -p $(FORMAL_BUILD)
	for proof in $(FORMAL_REFERENCES); do \
	  $(PYTHON) formal/make_mutant.py $${proof}_reference $(FORMAL_BUILD)/$${proof}_reference.sv || exit 1; \
	done
	for proof in $(FORMAL_PROOFS); do \
	  $(PYTHON) formal/make_mutant.py $$proof $(FORMAL_BUILD)/$$proof.sv || exit 1; \
	  $(PYTHON) formal/make_mutant.py $${proof}_fault $(FORMAL_BUILD)/$${proof}_fault.sv || exit 1; \
	  (cd formal && FORMAL_BUILD=$(FORMAL_BUILD) sby -f --prefix $(FORMAL_BUILD)/$$proof $$proof.sby) || exit 1; \
	done
