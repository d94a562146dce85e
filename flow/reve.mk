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
.PHONY: engine-reve-abstract engine-reve-abstract-gp engine-reve-check engine-reve-floorplan-check
.PHONY: top-reve-synth top-reve-gp top-reve-place top-reve-cts top-reve-grt top-reve-final top-reve-check top-reve reve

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
	$(ENGINE_ROUTE_SLOT) $(ORFS_ENGINE_REVE) GUSTO_BOTH_CORNERS=1 route
	$(ORFS_ENGINE_REVE) GUSTO_BOTH_CORNERS=1 finish

# Each corner's view is written in a session of its own
$(ENGINE_REVE)/gusto_engine_insertion_tt.txt:
	$(MAKE) --no-print-directory -f $(GUSTO_ROOT)/Makefile engine-reve-final
	for corner in ss:WC ff:BC tt:TC; do \
	  $(ORFS_ENGINE_REVE) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/write_abstract.tcl ABSTRACT_STAGE=6_final \
	    RUN_LOG_NAME_STEM=write_abstract_$${corner%:*} CORNER=$${corner#*:} ABSTRACT_CORNER=$${corner%:*} run || exit 1; \
	done

engine-reve-abstract: $(ENGINE_REVE)/gusto_engine_insertion_tt.txt

# CI's early sign-off reads the placed engine
engine-reve-abstract-gp: engine-reve-gp
	for corner in ss:WC ff:BC tt:TC; do \
	  $(ORFS_ENGINE_REVE) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/write_abstract.tcl ABSTRACT_STAGE=3_3_place_gp \
	    RUN_LOG_NAME_STEM=write_abstract_$${corner%:*} CORNER=$${corner#*:} ABSTRACT_CORNER=$${corner%:*} run || exit 1; \
	done

engine-reve-check: engine-reve-gp
	$(ORFS_ENGINE_REVE) RUN_SCRIPT=$(GUSTO_ROOT)/flow/revd/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_STAGE=3_3_place_gp run

engine-reve-floorplan-check: engine-reve-place
	$(ORFS_ENGINE_REVE) RUN_SCRIPT=$(GUSTO_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(ENGINE_REVE)/3_place.odb run

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The engine's views are made only when missing, by a test and not a
# prerequisite, as for revision D.
ENGINE_REVE_VIEWS := $(ENGINE_REVE)/gusto_engine_insertion_tt.txt
top_reve_views     = test -f $(ENGINE_REVE_VIEWS) || $(MAKE) --no-print-directory -C $(GUSTO_ROOT) engine-reve-abstract

top-reve-synth:
	$(ORFS_TOP_REVE) $(TOP_REVE)/1_2_yosys.v

top-reve-gp:
	$(top_reve_views)
	$(ORFS_TOP_REVE) GUSTO_BOTH_CORNERS=1 $(TOP_REVE)/3_3_place_gp.odb

top-reve-place:
	$(top_reve_views)
	$(ORFS_TOP_REVE) GUSTO_BOTH_CORNERS=1 place

top-reve-cts: top-reve-place
	$(ORFS_TOP_REVE) GUSTO_BOTH_CORNERS=1 cts

top-reve-grt: top-reve-cts
	$(ORFS_TOP_REVE) GUSTO_BOTH_CORNERS=1 grt

top-reve-final:
	$(top_reve_views)
	$(ORFS_TOP_REVE) GUSTO_BOTH_CORNERS=1 grt
	$(TOP_ROUTE_SLOT) $(ORFS_TOP_REVE) GUSTO_BOTH_CORNERS=1 route
	$(ORFS_TOP_REVE) GUSTO_BOTH_CORNERS=1 finish

top-reve-check: top-reve-gp
	$(ORFS_TOP_REVE) GUSTO_BOTH_CORNERS=1 RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_placed CHECK_STAGE=3_3_place_gp run

top-reve: top-reve-synth top-reve-final

# Both levels of revision E with the engine's views
reve: engine-reve-abstract top-reve

# ----------------------------------------------------------------------------
# Timing forecast
# ----------------------------------------------------------------------------
# Revision D's routed levels timed at 1.000 ns with the parasitics of their
# sign-off runs, each level and corner in a session of its own.
REVE_FORECAST := $(GUSTO_ROOT)/build/reve/forecast
REVD_SIGNOFF   = $(SIGNOFF_OUT)

.PHONY: reve-forecast

reve-forecast:
	mkdir -p $(REVE_FORECAST)
	status=0; \
	for session in engine:SS engine:FF flat:SS flat:FF; do \
	  level=$${session%:*}; corner=$${session#*:}; \
	  sdc=$(GUSTO_ROOT)/flow/gusto_$$([ $$level = engine ] && echo engine || echo dpi)_reve/func.sdc; \
	  FORECAST_LEVEL=$$level FORECAST_CORNER=$$corner FORECAST_SDC=$$sdc \
	  FORECAST_OUT=$(REVE_FORECAST)/$${level}_$$corner.rpt FLOW_HOME=$(FLOW_HOME) \
	  ENGINE_NETLIST=$(REVD_SIGNOFF)/gusto_engine-revd/layout/final.v \
	  ENGINE_SPEF=$(REVD_SIGNOFF)/gusto_engine-revd/parasitics/$$corner.spef \
	  TOP_NETLIST=$(REVD_SIGNOFF)/gusto_dpi-revd/layout/final.v \
	  TOP_SPEF=$(REVD_SIGNOFF)/gusto_dpi-revd/parasitics/$$corner.spef \
	    sta -no_init -exit -threads $(REVE_THREADS) $(GUSTO_ROOT)/flow/reve/forecast.tcl \
	    >$(REVE_FORECAST)/$${level}_$$corner.log 2>&1 || status=1; \
	  grep -q "^FORECAST DONE" $(REVE_FORECAST)/$${level}_$$corner.log || status=1; \
	done; \
	exit $$status
