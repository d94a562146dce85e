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

# Detailed routes run in slots (scripts/route_slot.sh): at most two of an
# engine and one of a top at once, as an engine's route peaks near 17 GB.
ENGINE_ROUTE_SLOT = bash $(GUSTO_ROOT)/scripts/route_slot.sh engine 2
TOP_ROUTE_SLOT    = bash $(GUSTO_ROOT)/scripts/route_slot.sh top 1

ORFS_ENGINE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GUSTO_ROOT)/flow/gusto_engine/config.mk \
  WORK_HOME=$(ENGINE_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=$(ENGINE_VARIANT) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GUSTO_ROOT)/flow/gusto_dpi/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" ENGINE_RESULT=$(ENGINE_RESULT)

.PHONY: engine-synth engine-floorplan engine-gp engine-place engine-cts engine-grt engine-route engine-final engine-clock-report engine-abstract engine-abstract-gp engine-check
.PHONY: top-synth top-floorplan top-gp top-place top-final top-check
.PHONY: flow-ci floorplan-check floorplan-check-test pictures pictures-routed flow-clean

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
	$(ENGINE_ROUTE_SLOT) $(ORFS_ENGINE) GUSTO_BOTH_CORNERS=1 route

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

# The top needs the engine's views, not a new pass of its final stage: the
# GDS merge runs on every call of ORFS's finish target, and a merged GDS
# with a new header no longer matches the engine's sign-off run.
ENGINE_VIEWS := $(ENGINE_RESULT)/gusto_engine_insertion_tt.txt

$(ENGINE_VIEWS):
	$(MAKE) --no-print-directory -f $(GUSTO_ROOT)/flow/flow.mk engine-abstract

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

top-floorplan: $(ENGINE_VIEWS)
	$(ORFS_TOP) floorplan

top-gp: $(ENGINE_VIEWS)
	$(ORFS_TOP) $(TOP_RESULT)/3_3_place_gp.odb

top-place: $(ENGINE_VIEWS)
	$(ORFS_TOP) place

top-final: $(ENGINE_VIEWS)
	$(ORFS_TOP) GUSTO_BOTH_CORNERS=1 grt
	$(TOP_ROUTE_SLOT) $(ORFS_TOP) GUSTO_BOTH_CORNERS=1 route
	$(ORFS_TOP) GUSTO_BOTH_CORNERS=1 finish

top-check: top-gp
	$(ORFS_TOP) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_STAGE=3_3_place_gp run

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# CI takes the engine through placement, so its floorplan and scan targets
# are checked there. Global placement alone still leaves a few cells in the
# keep-out, which legalization takes out. The top is checked once it is
# placed.
floorplan-check: engine-place
	$(ORFS_ENGINE) RUN_SCRIPT=$(GUSTO_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(ENGINE_RESULT)/3_place.odb run
	if [ -f $(TOP_RESULT)/3_place.odb ]; then \
	  $(ORFS_TOP) RUN_SCRIPT=$(GUSTO_ROOT)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan CHECK_ENGINE_ODB=$(ENGINE_RESULT)/3_place.odb run; \
	fi

floorplan-check-test: engine-place
	ORFS_ENGINE='$(ORFS_ENGINE)' ENGINE_RESULT=$(ENGINE_RESULT) \
	ORFS_TOP='$(ORFS_TOP)' TOP_RESULT=$(TOP_RESULT) \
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

# Routed levels, for the run records
pictures-routed:
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(ENGINE_RESULT)/6_final.odb PICTURE_PNG=$(PICTURES)/gusto_engine_routed.png \
	  $(OPENROAD) -no_init -exit -no_splash $(GUSTO_ROOT)/flow/common/save_picture.tcl
	if [ -f $(TOP_RESULT)/6_final.odb ]; then \
	  QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TOP_RESULT)/6_final.odb PICTURE_PNG=$(PICTURES)/gusto_dpi_routed.png \
	    $(OPENROAD) -no_init -exit -no_splash $(GUSTO_ROOT)/flow/common/save_picture.tcl; \
	fi
	for picture in $(PICTURES)/*_routed.png; do \
	  convert $$picture -colors 16 $$picture; \
	done

flow-clean:
	rm -rf $(ENGINE_WORK) $(TOP_WORK)

# ----------------------------------------------------------------------------
# Routed layout checks
# ----------------------------------------------------------------------------
# Both read the parasitics that the sign-off run extracts, so they run after
# it and before the next run empties its folder.
SIGNOFF_OUT  := $(GUSTO_ROOT)/build/signoff

# CHECK_REVISION (A to E) picks the databases and sign-off runs. Revision C
# changes only the top, so its engine checks and the skip loop read revision
# B's engine.
CHECK_REVISION ?= A
ifeq ($(CHECK_REVISION),A)
CHECK_ENGINE     := $(ENGINE_RESULT)
CHECK_TOP        := $(TOP_RESULT)
CHECK_ENGINE_RUN := gusto_engine
CHECK_TOP_RUN    := gusto_dpi
else ifeq ($(CHECK_REVISION),B)
CHECK_ENGINE     := $(ENGINE_WORK)/results/asap7/gusto_engine/revb
CHECK_TOP        := $(TOP_WORK)/results/asap7/gusto_dpi/revb
CHECK_ENGINE_RUN := gusto_engine-revb
CHECK_TOP_RUN    := gusto_dpi-revb
else ifeq ($(CHECK_REVISION),C)
CHECK_ENGINE     := $(ENGINE_WORK)/results/asap7/gusto_engine/revb
CHECK_TOP        := $(TOP_WORK)/results/asap7/gusto_dpi/revc
CHECK_ENGINE_RUN := gusto_engine-revb
CHECK_TOP_RUN    := gusto_dpi-revc
else ifeq ($(CHECK_REVISION),D)
CHECK_ENGINE     := $(ENGINE_WORK)/results/asap7/gusto_engine/revd
CHECK_TOP        := $(TOP_WORK)/results/asap7/gusto_dpi/revd
CHECK_ENGINE_RUN := gusto_engine-revd
CHECK_TOP_RUN    := gusto_dpi-revd
else ifeq ($(CHECK_REVISION),E)
CHECK_ENGINE     := $(ENGINE_WORK)/results/asap7/gusto_engine/reve
CHECK_TOP        := $(TOP_WORK)/results/asap7/gusto_dpi/reve
CHECK_ENGINE_RUN := gusto_engine-reve
CHECK_TOP_RUN    := gusto_dpi-reve
else
$(error CHECK_REVISION is '$(CHECK_REVISION)', not A, B, C, D or E)
endif

# Revision E is timed at 1.000 ns with its own constraints, and its register
# skew is bounded by the port-register window, 5% of that period. The other
# revisions keep the constraints of revision A and the check's own bound.
REVE_SKEW_PS     ?= 50.0
CHECK_SDC_SUFFIX := $(if $(filter E,$(CHECK_REVISION)),_reve)
CHECK_SKEW       := $(if $(filter E,$(CHECK_REVISION)), CHECK_SKEW_PS=$(REVE_SKEW_PS))

LAYOUT_CHECK  = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) \
                $(GUSTO_ROOT)/scripts/check_layout.tcl
SPARES_CHECK  = $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(GUSTO_ROOT)/scripts/check_spares.tcl

.PHONY: layout-check layout-check-test spares-check spares-check-test skip-loop skip-loop-test

layout-check:
	status=0; \
	for corner in SS FF; do \
	  lib_corner=$$(tr A-Z a-z <<<$$corner); \
	  CHECK_ODB=$(CHECK_ENGINE)/6_final.odb CHECK_CORNER=$$corner$(CHECK_SKEW) \
	    CHECK_SDC=$(GUSTO_ROOT)/flow/gusto_engine$(CHECK_SDC_SUFFIX)/func.sdc \
	    CHECK_SPEF=$(SIGNOFF_OUT)/$(CHECK_ENGINE_RUN)/parasitics/$$corner.spef \
	    $(LAYOUT_CHECK) || status=1; \
	  CHECK_ODB=$(CHECK_TOP)/6_final.odb CHECK_ENGINE_ODB=$(CHECK_ENGINE)/6_final.odb CHECK_CORNER=$$corner$(CHECK_SKEW) \
	    CHECK_SDC=$(GUSTO_ROOT)/flow/gusto_dpi$(CHECK_SDC_SUFFIX)/func.sdc \
	    CHECK_SPEF=$(SIGNOFF_OUT)/$(CHECK_TOP_RUN)/parasitics/$$corner.spef \
	    ENGINE_LIB=$(CHECK_ENGINE)/gusto_engine_$$lib_corner.lib \
	    $(LAYOUT_CHECK) || status=1; \
	done; \
	exit $$status

layout-check-test:
	LAYOUT_ENGINE_ODB=$(CHECK_ENGINE)/6_final.odb \
	LAYOUT_ENGINE_SPEF=$(SIGNOFF_OUT)/$(CHECK_ENGINE_RUN)/parasitics/SS.spef \
	LAYOUT_TOP_ODB=$(CHECK_TOP)/6_final.odb \
	LAYOUT_TOP_SPEF=$(SIGNOFF_OUT)/$(CHECK_TOP_RUN)/parasitics/SS.spef \
	ENGINE_LIB=$(CHECK_ENGINE)/gusto_engine_ss.lib FLOW_HOME=$(FLOW_HOME) \
	  $(GUSTO_ROOT)/tests/flow/check_layout_faults.sh

# Change 3's stage lists the top's spares that it rewired, and a missing
# list fails the check.
CHECK_SPARES_USED := $(if $(filter C,$(CHECK_REVISION)),$(CHECK_TOP)/change3_spares.txt)

spares-check:
	CHECK_ODB=$(CHECK_ENGINE)/6_final.odb $(SPARES_CHECK)
	CHECK_ODB=$(CHECK_TOP)/6_final.odb CHECK_ENGINE_ODB=$(CHECK_ENGINE)/6_final.odb \
	  $(if $(CHECK_SPARES_USED),SPARES_USED=$(CHECK_SPARES_USED)) $(SPARES_CHECK)

# Revision A keeps the 150 ps that change 1 may take from the skip loop.
# Revisions B and C, both on revision B's engine, keep at least zero, as
# does revision E, which has no skip select and takes revision D's script.
SKIP_LIMIT_PS := $(if $(filter B C E,$(CHECK_REVISION)),0,150)
SKIP_SCRIPT   := $(if $(filter E,$(CHECK_REVISION)),flow/revd,scripts)/skip_loop.tcl

skip-loop:
	SKIP_NETLIST=$(SIGNOFF_OUT)/$(CHECK_ENGINE_RUN)/layout/final.v \
	SKIP_SPEF=$(SIGNOFF_OUT)/$(CHECK_ENGINE_RUN)/parasitics/SS.spef \
	SKIP_SDC=$(GUSTO_ROOT)/flow/gusto_engine$(CHECK_SDC_SUFFIX)/func.sdc SKIP_LIMIT_PS=$(SKIP_LIMIT_PS) FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -exit $(GUSTO_ROOT)/$(SKIP_SCRIPT)

skip-loop-test:
	FLOW_HOME=$(FLOW_HOME) $(GUSTO_ROOT)/tests/flow/skip_loop_faults.sh

spares-check-test:
	SPARES_ENGINE_ODB=$(ENGINE_RESULT)/3_place.odb SPARES_TOP_ODB=$(TOP_RESULT)/3_place.odb \
	  $(GUSTO_ROOT)/tests/flow/check_spares_faults.sh
