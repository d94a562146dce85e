# ============================================================================
# flow.mk
# Make targets of the physical flow per level and stage
# ============================================================================

GUSTO_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_THREADS ?= 4
OPENROAD     ?= openroad

FLOW_BUILD    := $(GUSTO_ROOT)/build/flow
ENGINE_WORK   := $(FLOW_BUILD)/gusto_engine
TOP_WORK      := $(FLOW_BUILD)/gusto_dpi
ENGINE_VARIANT ?= base
ENGINE_RESULT := $(ENGINE_WORK)/results/asap7/gusto_engine/$(ENGINE_VARIANT)
TOP_RESULT    := $(TOP_WORK)/results/asap7/gusto_dpi/base

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 and DFFLQx4 are barred because they have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS_ENGINE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GUSTO_ROOT)/flow/gusto_engine/config.mk \
  WORK_HOME=$(ENGINE_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=$(ENGINE_VARIANT) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GUSTO_ROOT)/flow/gusto_dpi/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" ENGINE_RESULT=$(ENGINE_RESULT)

.PHONY: engine-synth engine-floorplan engine-gp engine-place engine-abstract engine-check
.PHONY: top-synth top-floorplan top-gp top-place top-check
.PHONY: flow-ci floorplan-check floorplan-check-test flow-clean

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
engine-synth:
	$(ORFS_ENGINE) synth

engine-floorplan:
	$(ORFS_ENGINE) floorplan

engine-gp:
	$(ORFS_ENGINE) $(ENGINE_RESULT)/3_3_place_gp.odb

engine-place:
	$(ORFS_ENGINE) place

# The abstract is written from the placed database in a session that loads
# only the slow corner. The flow names that view _typ, so it is renamed.
engine-abstract: engine-place
	$(ORFS_ENGINE) ABSTRACT_SOURCE=3_place do-generate_abstract
	mv -f $(ENGINE_RESULT)/gusto_engine_typ.lib $(ENGINE_RESULT)/gusto_engine_ss.lib

engine-check: engine-gp
	$(ORFS_ENGINE) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_STAGE=3_3_place_gp run

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
top-synth:
	$(ORFS_TOP) synth

top-floorplan: engine-abstract
	$(ORFS_TOP) floorplan

top-gp: engine-abstract
	$(ORFS_TOP) $(TOP_RESULT)/3_3_place_gp.odb

top-place: engine-abstract
	$(ORFS_TOP) place

top-check: top-gp
	$(ORFS_TOP) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_STAGE=3_3_place_gp run

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
floorplan-check: engine-place
	$(ORFS_ENGINE) RUN_SCRIPT=$(GUSTO_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan run
	if [ -f $(TOP_RESULT)/3_place.odb ]; then \
	  $(ORFS_TOP) RUN_SCRIPT=$(GUSTO_ROOT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan run; \
	fi

floorplan-check-test: engine-place
	ORFS_ENGINE='$(ORFS_ENGINE)' ENGINE_RESULT=$(ENGINE_RESULT) \
	  $(GUSTO_ROOT)/tests/flow/check_floorplan_faults.sh

flow-ci: engine-check floorplan-check

flow-clean:
	rm -rf $(ENGINE_WORK) $(TOP_WORK)
