# ============================================================================
# reve.mk
# Revision E, the 1 GHz speed grade
# ============================================================================

# Included after revd.mk. Revision E is the reve variant of both levels in
# the same work folders, built from its own settings and scripts.
ENGINE_REVE   := $(ENGINE_WORK)/results/asap7/gusto_engine/reve
TOP_REVE      := $(TOP_WORK)/results/asap7/gusto_dpi/reve
REVE_THREADS  ?= $(FLOW_THREADS)

ORFS_ENGINE_REVE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GUSTO_ROOT)/flow/gusto_engine_reve/config.mk \
  WORK_HOME=$(ENGINE_WORK) NUM_CORES=$(REVE_THREADS) FLOW_VARIANT=reve \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

ORFS_TOP_REVE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GUSTO_ROOT)/flow/gusto_dpi_reve/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(REVE_THREADS) FLOW_VARIANT=reve \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" ENGINE_RESULT=$(ENGINE_REVE)

.PHONY: engine-reve-synth engine-reve-gp engine-reve-place engine-reve-cts engine-reve-grt engine-reve-final

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
engine-reve-synth:
	$(ORFS_ENGINE_REVE) $(ENGINE_REVE)/1_2_yosys.v

engine-reve-gp:
	$(ORFS_ENGINE_REVE) $(ENGINE_REVE)/3_3_place_gp.odb

engine-reve-place:
	$(ORFS_ENGINE_REVE) place

engine-reve-cts: engine-reve-place
	$(ORFS_ENGINE_REVE) GUSTO_BOTH_CORNERS=1 cts

engine-reve-grt: engine-reve-cts
	$(ORFS_ENGINE_REVE) GUSTO_BOTH_CORNERS=1 grt

engine-reve-final: engine-reve-grt
	$(ORFS_ENGINE_REVE) GUSTO_BOTH_CORNERS=1 finish
