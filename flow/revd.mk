# ============================================================================
# revd.mk
# Revision D, the low-power all-layer stepping
# ============================================================================

# Included after revc.mk. Revision D is the revd variant of both levels in
# the same work folders, built from its own settings and scripts.
ENGINE_REVD   := $(ENGINE_WORK)/results/asap7/gusto_engine/revd
TOP_REVD      := $(TOP_WORK)/results/asap7/gusto_dpi/revd
REVD_THREADS  ?= $(FLOW_THREADS)

ORFS_ENGINE_REVD = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GUSTO_ROOT)/flow/gusto_engine_revd/config.mk \
  WORK_HOME=$(ENGINE_WORK) NUM_CORES=$(REVD_THREADS) FLOW_VARIANT=revd \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

ORFS_TOP_REVD = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GUSTO_ROOT)/flow/gusto_dpi_revd/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(REVD_THREADS) FLOW_VARIANT=revd \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" ENGINE_RESULT=$(ENGINE_REVD)

.PHONY: engine-revd-synth engine-revd-gp engine-revd-place engine-revd-cts engine-revd-grt engine-revd-final
.PHONY: engine-revd-abstract engine-revd-abstract-gp engine-revd-check top-revd-synth top-revd revd

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
engine-revd-synth:
	$(ORFS_ENGINE_REVD) $(ENGINE_REVD)/1_2_yosys.v

engine-revd-gp:
	$(ORFS_ENGINE_REVD) $(ENGINE_REVD)/3_3_place_gp.odb

engine-revd-place:
	$(ORFS_ENGINE_REVD) place

engine-revd-cts: engine-revd-place
	$(ORFS_ENGINE_REVD) GUSTO_BOTH_CORNERS=1 cts

engine-revd-grt: engine-revd-cts
	$(ORFS_ENGINE_REVD) GUSTO_BOTH_CORNERS=1 grt

engine-revd-final: engine-revd-grt
	$(ENGINE_ROUTE_SLOT) $(ORFS_ENGINE_REVD) GUSTO_BOTH_CORNERS=1 route
	$(ORFS_ENGINE_REVD) GUSTO_BOTH_CORNERS=1 finish

$(ENGINE_REVD)/gusto_engine_insertion_tt.txt:
	$(MAKE) --no-print-directory -f $(GUSTO_ROOT)/Makefile engine-revd-final
	for corner in ss:WC ff:BC tt:TC; do \
	  $(ORFS_ENGINE_REVD) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/write_abstract.tcl ABSTRACT_STAGE=6_final \
	    RUN_LOG_NAME_STEM=write_abstract_$${corner%:*} CORNER=$${corner#*:} ABSTRACT_CORNER=$${corner%:*} run || exit 1; \
	done

engine-revd-abstract: $(ENGINE_REVD)/gusto_engine_insertion_tt.txt

# CI's early sign-off reads the placed engine
engine-revd-abstract-gp: engine-revd-gp
	for corner in ss:WC ff:BC tt:TC; do \
	  $(ORFS_ENGINE_REVD) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/write_abstract.tcl ABSTRACT_STAGE=3_3_place_gp \
	    RUN_LOG_NAME_STEM=write_abstract_$${corner%:*} CORNER=$${corner#*:} ABSTRACT_CORNER=$${corner%:*} run || exit 1; \
	done

# Revision D has no metal-only hooks, so its check leaves out revision A's
engine-revd-check: engine-revd-gp
	$(ORFS_ENGINE_REVD) RUN_SCRIPT=$(GUSTO_ROOT)/flow/revd/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_STAGE=3_3_place_gp run

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
.PHONY: top-revd-gp top-revd-place top-revd-cts top-revd-grt top-revd-final top-revd-check

# The engine's views are made only when missing, by a test and not a
# prerequisite. Trials that read revision B's views would otherwise start
# revision B's own rules for the same file.
ENGINE_REVD_VIEWS := $(ENGINE_REVD)/gusto_engine_insertion_tt.txt
top_revd_views     = test -f $(ENGINE_REVD_VIEWS) || $(MAKE) --no-print-directory -C $(GUSTO_ROOT) engine-revd-abstract

# The netlist alone needs no engine abstract. From the floorplan on, both
# corners are loaded, as revision A's top-final placed, so each target
# below builds the same database.
top-revd-synth:
	$(ORFS_TOP_REVD) $(TOP_REVD)/1_2_yosys.v

top-revd-gp:
	$(top_revd_views)
	$(ORFS_TOP_REVD) GUSTO_BOTH_CORNERS=1 $(TOP_REVD)/3_3_place_gp.odb

top-revd-place:
	$(top_revd_views)
	$(ORFS_TOP_REVD) GUSTO_BOTH_CORNERS=1 place

top-revd-cts: top-revd-place
	$(ORFS_TOP_REVD) GUSTO_BOTH_CORNERS=1 cts

top-revd-grt: top-revd-cts
	$(ORFS_TOP_REVD) GUSTO_BOTH_CORNERS=1 grt

top-revd-final:
	$(top_revd_views)
	$(ORFS_TOP_REVD) GUSTO_BOTH_CORNERS=1 grt
	$(TOP_ROUTE_SLOT) $(ORFS_TOP_REVD) GUSTO_BOTH_CORNERS=1 route
	$(ORFS_TOP_REVD) GUSTO_BOTH_CORNERS=1 finish

top-revd-check: top-revd-gp
	$(ORFS_TOP_REVD) GUSTO_BOTH_CORNERS=1 RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_STAGE=3_3_place_gp run

top-revd: top-revd-synth top-revd-final

# Both levels of revision D with the engine's views
revd: engine-revd-abstract top-revd

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# As revision A's floorplan-check, on the legalized engine: global
# placement alone still leaves a few cells in the keep-out.
.PHONY: engine-revd-floorplan-check

engine-revd-floorplan-check: engine-revd-place
	$(ORFS_ENGINE_REVD) RUN_SCRIPT=$(GUSTO_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(ENGINE_REVD)/3_place.odb run

# ----------------------------------------------------------------------------
# Own checks of the routed revision D
# ----------------------------------------------------------------------------
# Both levels read the parasitics of their sign-off runs, so these run after
# them. The top's part is tried only once its database exists, and a
# missing one fails.
.PHONY: layout-check-revd spares-check-revd skip-loop-revd

layout-check-revd:
	status=0; \
	for corner in SS FF; do \
	  lib_corner=$$(tr A-Z a-z <<<$$corner); \
	  CHECK_ODB=$(ENGINE_REVD)/6_final.odb CHECK_CORNER=$$corner \
	    CHECK_SDC=$(GUSTO_ROOT)/flow/gusto_engine/func.sdc \
	    CHECK_SPEF=$(SIGNOFF_OUT)/gusto_engine-revd/parasitics/$$corner.spef \
	    $(LAYOUT_CHECK) || status=1; \
	  if [ "$(REVD_LEVELS)" != engine ]; then \
	    CHECK_ODB=$(TOP_REVD)/6_final.odb CHECK_ENGINE_ODB=$(ENGINE_REVD)/6_final.odb CHECK_CORNER=$$corner \
	      CHECK_SDC=$(GUSTO_ROOT)/flow/gusto_dpi/func.sdc \
	      CHECK_SPEF=$(SIGNOFF_OUT)/gusto_dpi-revd/parasitics/$$corner.spef \
	      ENGINE_LIB=$(ENGINE_REVD)/gusto_engine_$$lib_corner.lib \
	      $(LAYOUT_CHECK) || status=1; \
	  fi; \
	done; \
	exit $$status

spares-check-revd:
	CHECK_ODB=$(ENGINE_REVD)/6_final.odb \
	  $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(GUSTO_ROOT)/flow/revd/check_spares.tcl
	if [ "$(REVD_LEVELS)" != engine ]; then \
	  CHECK_ODB=$(TOP_REVD)/6_final.odb CHECK_ENGINE_ODB=$(ENGINE_REVD)/6_final.odb \
	    $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS) $(GUSTO_ROOT)/flow/revd/check_spares.tcl; \
	fi

# Changes 1 to 3 are in revision D's RTL, so the skip loop keeps at least 0
skip-loop-revd:
	SKIP_NETLIST=$(SIGNOFF_OUT)/gusto_engine-revd/layout/final.v \
	SKIP_SPEF=$(SIGNOFF_OUT)/gusto_engine-revd/parasitics/SS.spef \
	SKIP_SDC=$(GUSTO_ROOT)/flow/gusto_engine/func.sdc SKIP_LIMIT_PS=0 FLOW_HOME=$(FLOW_HOME) \
	  sta -no_init -exit $(GUSTO_ROOT)/flow/revd/skip_loop.tcl
