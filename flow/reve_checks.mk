# ============================================================================
# reve_checks.mk
# Own checks of the routed revision E
# ============================================================================

# Included after reve.mk. The checks read revision E's databases and the
# parasitics, netlists and simulations of its sign-off runs, so they run
# after those runs. Each input can be pointed elsewhere, for example at
# revision D's, to try a target before revision E is built.
REVE_ENGINE_DB      ?= $(ENGINE_REVE)
REVE_TOP_DB         ?= $(TOP_REVE)
REVE_ENGINE_SIGNOFF ?= $(SIGNOFF_OUT)/gusto_engine-reve
REVE_TOP_SIGNOFF    ?= $(SIGNOFF_OUT)/gusto_dpi-reve
REVE_ENGINE_SDC     ?= $(GUSTO_ROOT)/flow/gusto_engine_reve/func.sdc
REVE_TOP_SDC        ?= $(GUSTO_ROOT)/flow/gusto_dpi_reve/func.sdc
REVE_LEVELS         ?= both

.PHONY: layout-check-reve spares-check-reve skip-loop-reve
.PHONY: abstract-compare-reve abstract-compare-reve-test registers-phases-netlist registers-phases-netlist-test

# ----------------------------------------------------------------------------
# Layout, spares and skip loop
# ----------------------------------------------------------------------------
# REVE_LEVELS=engine leaves out the top. Both levels are tried otherwise, and
# a missing top database fails. The skew bound REVE_SKEW_PS is set in flow.mk.
layout-check-reve:
	status=0; \
	for corner in SS FF; do \
	  lib_corner=$$(tr A-Z a-z <<<$$corner); \
	  CHECK_ODB=$(REVE_ENGINE_DB)/6_final.odb CHECK_CORNER=$$corner CHECK_SKEW_PS=$(REVE_SKEW_PS) \
	    CHECK_SDC=$(REVE_ENGINE_SDC) \
	    CHECK_SPEF=$(REVE_ENGINE_SIGNOFF)/parasitics/$$corner.spef \
	    $(LAYOUT_CHECK) || status=1; \
	  if [ "$(REVE_LEVELS)" != engine ]; then \
	    CHECK_ODB=$(REVE_TOP_DB)/6_final.odb CHECK_ENGINE_ODB=$(REVE_ENGINE_DB)/6_final.odb \
	      CHECK_CORNER=$$corner CHECK_SKEW_PS=$(REVE_SKEW_PS) \
	      CHECK_SDC=$(REVE_TOP_SDC) \
	      CHECK_SPEF=$(REVE_TOP_SIGNOFF)/parasitics/$$corner.spef \
	      ENGINE_LIB=$(REVE_ENGINE_DB)/gusto_engine_$$lib_corner.lib \
	      $(LAYOUT_CHECK) || status=1; \
	  fi; \
	done; \
	exit $$status

# Revision E places its spares with revision D's script, so revision D's
# checker applies
spares-check-reve:
	status=0; \
	CHECK_ODB=$(REVE_ENGINE_DB)/6_final.odb \
	  $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(GUSTO_ROOT)/flow/revd/check_spares.tcl || status=1; \
	if [ "$(REVE_LEVELS)" != engine ]; then \
	  CHECK_ODB=$(REVE_TOP_DB)/6_final.odb CHECK_ENGINE_ODB=$(REVE_ENGINE_DB)/6_final.odb \
	    $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(GUSTO_ROOT)/flow/revd/check_spares.tcl || status=1; \
	fi; \
	exit $$status

skip-loop-reve:
	SKIP_NETLIST=$(REVE_ENGINE_SIGNOFF)/layout/final.v \
	SKIP_SPEF=$(REVE_ENGINE_SIGNOFF)/parasitics/SS.spef \
	SKIP_SDC=$(REVE_ENGINE_SDC) SKIP_LIMIT_PS=0 FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -exit $(GUSTO_ROOT)/flow/revd/skip_loop.tcl

# ----------------------------------------------------------------------------
# Drop-in abstracts
# ----------------------------------------------------------------------------
# Revision E replaces revision D at both levels. Both pairs are compared, so
# that one run lists every difference.
REVE_HANDOFF ?= $(HANDOFF_DIR)/E
REVD_HANDOFF ?= $(HANDOFF_DIR)/D

abstract-compare-reve:
	status=0; \
	for level in gusto_engine gusto_dpi; do \
	  $(PYTHON) $(GUSTO_ROOT)/scripts/compare_abstracts.py $(REVD_HANDOFF)/$$level/$$level.lef \
	    $(REVE_HANDOFF)/$$level/$$level.lef || status=1; \
	done; \
	exit $$status

# The planted faults go into revision E's own abstracts
abstract-compare-reve-test:
	status=0; \
	for level in gusto_engine gusto_dpi; do \
	  ABSTRACT_LEF=$(REVE_HANDOFF)/$$level/$$level.lef PYTHON=$(PYTHON) \
	    bash $(GUSTO_ROOT)/tests/flow/compare_abstracts_faults.sh || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Registers at several fabric phases, netlist
# ----------------------------------------------------------------------------
# The sign-off run's gate-level registers run, again with other seeds
REVE_GATESIM ?= $(REVE_TOP_SIGNOFF)/gatesim/final

registers-phases-netlist:
	PHASES_GATESIM=$(REVE_GATESIM) bash $(GUSTO_ROOT)/tests/lockstep/netlist_phases.sh

registers-phases-netlist-test:
	bash $(GUSTO_ROOT)/tests/flow/netlist_phases_faults.sh
