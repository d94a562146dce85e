# ============================================================================
# flow.mk
# Make targets of the physical flow per level and stage
# ============================================================================

GUSTO_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME      ?= /opt/orfs/flow
FLOW_THREADS   ?= 4
OPENROAD       ?= openroad

FLOW_BUILD     := $(GUSTO_ROOT)/build/flow
ENGINE_WORK    := $(FLOW_BUILD)/gusto_engine
TOP_WORK       := $(FLOW_BUILD)/gusto_dpi
ENGINE_VARIANT ?= base
ENGINE_RESULT  := $(ENGINE_WORK)/results/asap7/gusto_engine/$(ENGINE_VARIANT)
TOP_RESULT     := $(TOP_WORK)/results/asap7/gusto_dpi/base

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

.PHONY: engine-synth engine-floorplan engine-gp engine-place engine-cts engine-grt engine-route engine-final engine-clock-report engine-abstract engine-abstract-gp engine-check
.PHONY: top-synth top-floorplan top-gp top-place top-check
.PHONY: flow-ci floorplan-check floorplan-check-test pictures flow-clean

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

engine-cts: engine-place
	$(ORFS_ENGINE) GUSTO_BOTH_CORNERS=1 cts

engine-grt: engine-cts
	$(ORFS_ENGINE) GUSTO_BOTH_CORNERS=1 grt

engine-route: engine-grt
	$(ORFS_ENGINE) GUSTO_BOTH_CORNERS=1 route

engine-final: engine-route
	$(ORFS_ENGINE) GUSTO_BOTH_CORNERS=1 finish

# Clock figures after the tree, one corner a session
engine-clock-report:
	for corner in slow fast; do \
	  $(ORFS_ENGINE) GUSTO_BOTH_CORNERS=1 RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/report_clock_tree.tcl \
	    RUN_LOG_NAME_STEM=clock_tree_$$corner REPORT_CORNER=$$corner run || exit 1; \
	done

# The abstract is written one corner a session, from the routed database
# or, for CI's early sign-off of the top, from the global placement.
write_abstract = \
  $(ORFS_ENGINE) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/write_abstract.tcl ABSTRACT_STAGE=$(1) \
    RUN_LOG_NAME_STEM=write_abstract_ss CORNER=WC ABSTRACT_CORNER=ss run && \
  $(ORFS_ENGINE) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/write_abstract.tcl ABSTRACT_STAGE=$(1) \
    RUN_LOG_NAME_STEM=write_abstract_ff CORNER=BC ABSTRACT_CORNER=ff run && \
  $(ORFS_ENGINE) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/write_abstract.tcl ABSTRACT_STAGE=$(1) \
    RUN_LOG_NAME_STEM=write_abstract_tt CORNER=TC ABSTRACT_CORNER=tt run

engine-abstract: engine-final
	$(call write_abstract,6_final)

engine-abstract-gp: engine-gp
	$(call write_abstract,3_3_place_gp)

engine-check: engine-gp
	$(ORFS_ENGINE) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_STAGE=3_3_place_gp run

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The netlist alone needs no engine abstract, so CI can judge it early
top-synth:
	$(ORFS_TOP) $(TOP_RESULT)/1_2_yosys.v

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
# CI takes the engine through global placement only, so its floorplan and
# scan targets are checked there. The top is checked once it is placed.
floorplan-check: engine-gp
	$(ORFS_ENGINE) RUN_SCRIPT=$(GUSTO_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(ENGINE_RESULT)/3_3_place_gp.odb run
	if [ -f $(TOP_RESULT)/3_place.odb ]; then \
	  $(ORFS_TOP) RUN_SCRIPT=$(GUSTO_ROOT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan run; \
	fi

floorplan-check-test: engine-gp
	ORFS_ENGINE='$(ORFS_ENGINE)' ENGINE_RESULT=$(ENGINE_RESULT) \
	  $(GUSTO_ROOT)/tests/flow/check_floorplan_faults.sh

flow-ci: engine-check floorplan-check floorplan-check-test engine-abstract-gp

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# OpenROAD draws without a display on Qt's offscreen platform, and the
# palette is cut to 16 colors to keep each picture small.
PICTURES := $(FLOW_BUILD)/pictures

pictures:
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(ENGINE_RESULT)/3_place.odb PICTURE_PNG=$(PICTURES)/gusto_engine_placed.png \
	  $(OPENROAD) -no_init -exit -no_splash $(GUSTO_ROOT)/flow/common/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TOP_RESULT)/3_place.odb PICTURE_PNG=$(PICTURES)/gusto_dpi_placed.png \
	  $(OPENROAD) -no_init -exit -no_splash $(GUSTO_ROOT)/flow/common/save_picture.tcl
	for picture in $(PICTURES)/gusto_engine_placed.png $(PICTURES)/gusto_dpi_placed.png; do \
	  convert $$picture -colors 16 $$picture; \
	done

flow-clean:
	rm -rf $(ENGINE_WORK) $(TOP_WORK)
