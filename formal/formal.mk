# ============================================================================
# formal.mk
# Own proofs of mutants that the bench cannot show
# ============================================================================

PYTHON        ?= python3
FORMAL_BUILD  ?= $(abspath build/formal)
FORMAL_PROOFS := mutant_01 mutant_04 mutant_15 mutant_17 mutant_23 mutant_98
FORMAL_REVD   := enable_banks enable_class_map enable_staging mutant_104 mutant_109
FORMAL_REVE   := mutant_reve_05 mutant_reve_27 mutant_reve_102 mutant_reve_104 mutant_reve_108

# proofs whose unchanged module carries added observation wires
FORMAL_REFERENCES := mutant_04

# revision E modules with observation wires, read by both copies, and the
# AHB slave fault of mutant_reve_102
FORMAL_REVE_PARTS := mutant_reve_05_reference mutant_reve_27_reference mutant_reve_27_resolve \
                     mutant_reve_108_reference mutant_reve_108_resolve mutant_reve_102_slave_fault

.PHONY: formal formal-reve

# Revision E's survivors that change no output are proved on a mutant of
# the revision E module, and mutant_reve_104 keeps revision D's flag check
# rules on revision E's copy unit.
define formal_reve
	mkdir -p $(FORMAL_BUILD)
	for part in $(FORMAL_REVE_PARTS); do \
	  $(PYTHON) formal/make_reve.py $$part $(FORMAL_BUILD)/$$part.sv || exit 1; \
	done
	for proof in $(FORMAL_REVE); do \
	  $(PYTHON) formal/make_reve.py $$proof $(FORMAL_BUILD)/$$proof.sv || exit 1; \
	  $(PYTHON) formal/make_reve.py $${proof}_fault $(FORMAL_BUILD)/$${proof}_fault.sv || exit 1; \
	  (cd formal && FORMAL_BUILD=$(FORMAL_BUILD) sby -f --prefix $(FORMAL_BUILD)/$$proof $$proof.sby) || exit 1; \
	done
endef

# Each proof runs twice: on its first source, where it must hold, and on a
# fault of the same module, where it must fail. For a mutant that changes
# no output the first source is the mutant, or the unchanged module with an
# invariant. The clock gate proofs check the unchanged gate, and their fault
# is the mutant itself, which only the gated clock shows. Revision D's
# gate enables are checked against the loads they clock, each with a fault
# that drops some of them.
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
	for proof in $(FORMAL_REVD); do \
	  $(PYTHON) formal/make_revd.py $$proof $(FORMAL_BUILD)/$$proof.sv || exit 1; \
	  $(PYTHON) formal/make_revd.py $${proof}_fault $(FORMAL_BUILD)/$${proof}_fault.sv || exit 1; \
	  (cd formal && FORMAL_BUILD=$(FORMAL_BUILD) sby -f --prefix $(FORMAL_BUILD)/$$proof $$proof.sby) || exit 1; \
	done
	$(formal_reve)

formal-reve:
	$(formal_reve)
