# ============================================================================
# revb.mk
# Revision B from the routed revision A databases
# ============================================================================

# Included after flow.mk. Revision A is the base variant of both levels, and
# revision B is the revb variant beside it in the same work folders.
REVB_BUILD    ?= $(GUSTO_ROOT)/build/revb
REVB_RTL      := $(REVB_BUILD)/rtl
REVB_PATCHES  ?= $(GUSTO_ROOT)/eco/change1.patch $(GUSTO_ROOT)/eco/change2.patch

ENGINE_REVA   := $(ENGINE_WORK)/results/asap7/gusto_engine/base
TOP_REVA      := $(TOP_WORK)/results/asap7/gusto_dpi/base
ENGINE_REVB   := $(ENGINE_WORK)/results/asap7/gusto_engine/revb
TOP_REVB      := $(TOP_WORK)/results/asap7/gusto_dpi/revb

# The patched sources in the order that config.mk gives revision A's
REVB_VERILOG   = $(REVB_RTL)/gusto_pkg.sv $$(LC_ALL=C ls $(REVB_RTL)/*.sv | grep -v /gusto_pkg.sv | tr '\n' ' ')

ORFS_ENGINE_REVB = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GUSTO_ROOT)/flow/gusto_engine/config.mk \
  WORK_HOME=$(ENGINE_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=revb \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

ORFS_TOP_REVB = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GUSTO_ROOT)/flow/gusto_dpi/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=revb \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" ENGINE_RESULT=$(ENGINE_REVB)

.PHONY: revb-rtl engine-revb-synth engine-revb engine-revb-abstract top-revb-synth top-revb revb layer-compare layer-compare-test

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
# rtl/ itself stays at revision A, so that database can still be rebuilt
revb-rtl: $(REVB_RTL)/.patched

$(REVB_RTL)/.patched: $(REVB_PATCHES) $(wildcard $(GUSTO_ROOT)/rtl/*.sv)
	@test -n "$(REVB_PATCHES)" || { echo "revb: no patch in eco/"; exit 1; }
	rm -rf $(REVB_RTL)
	mkdir -p $(REVB_BUILD)
	cp -a $(GUSTO_ROOT)/rtl $(REVB_RTL)
	for patch in $(REVB_PATCHES); do \
	  echo "revb: applying $$(basename $$patch)"; \
	  patch -p1 -d $(REVB_BUILD) --forward --batch --no-backup-if-mismatch <$$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
# The patched RTL is synthesised on its own, and revision B's layout is
# proved against that netlist. The layout itself comes from the change stage.
engine-revb-synth: revb-rtl
	$(ORFS_ENGINE_REVB) GUSTO_VERILOG="$(REVB_VERILOG)" $(ENGINE_REVB)/1_2_yosys.v

$(ENGINE_REVB)/6_1_fill.odb: $(ENGINE_REVA)/6_final.odb $(GUSTO_ROOT)/flow/gusto_engine/change1.tcl $(GUSTO_ROOT)/flow/common/tie_swap.tcl
	REVB_START_DIR=$(ENGINE_REVA) $(ENGINE_ROUTE_SLOT) $(ORFS_ENGINE_REVB) \
	  RUN_SCRIPT=$(GUSTO_ROOT)/flow/gusto_engine/change1.tcl RUN_LOG_NAME_STEM=5_4_change1 run
	test -f $@

# The final report and the GDS merge are ORFS's own, on the changed database
$(ENGINE_REVB)/6_final.gds: $(ENGINE_REVB)/6_1_fill.odb
	cp $(ENGINE_REVA)/6_final.sdc $(ENGINE_REVB)/5_route.sdc
	cp $(ENGINE_REVA)/6_final.sdc $(ENGINE_REVB)/6_final.sdc
	$(ORFS_ENGINE_REVB) GUSTO_BOTH_CORNERS=1 do-6_report do-gds
	test -f $@

$(ENGINE_REVB)/gusto_engine_insertion_tt.txt: $(ENGINE_REVB)/6_final.gds
	for corner in ss:WC ff:BC tt:TC; do \
	  $(ORFS_ENGINE_REVB) RUN_SCRIPT=$(GUSTO_ROOT)/flow/common/write_abstract.tcl ABSTRACT_STAGE=6_final \
	    RUN_LOG_NAME_STEM=write_abstract_$${corner%:*} CORNER=$${corner#*:} ABSTRACT_CORNER=$${corner%:*} run || exit 1; \
	done

engine-revb-abstract: $(ENGINE_REVB)/gusto_engine_insertion_tt.txt

engine-revb: engine-revb-synth engine-revb-abstract

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top's revision B reads the engine's revision B views and merges its
# GDS. The top's database keeps its engine master, whose pins and outline
# revision B does not change.
top-revb-synth: revb-rtl
	$(ORFS_TOP_REVB) GUSTO_TOP_VERILOG="$(REVB_VERILOG)" $(TOP_REVB)/1_2_yosys.v

$(TOP_REVB)/6_1_fill.odb: $(TOP_REVA)/6_final.odb $(ENGINE_REVB)/gusto_engine_insertion_tt.txt $(GUSTO_ROOT)/flow/gusto_dpi/change2.tcl $(GUSTO_ROOT)/flow/common/tie_swap.tcl $(GUSTO_ROOT)/flow/common/eco_route.tcl
	rm -f $(TOP_REVB)/eco_reroute_nets.txt
	for attempt in 1 2 3 4; do \
	  stem=5_4_change2; [ $$attempt -eq 1 ] || stem=5_4_change2_$$attempt; \
	  REVB_START_DIR=$(TOP_REVA) $(TOP_ROUTE_SLOT) $(ORFS_TOP_REVB) \
	    RUN_SCRIPT=$(GUSTO_ROOT)/flow/gusto_dpi/change2.tcl RUN_LOG_NAME_STEM=$$stem run && break; \
	  [ $$attempt -lt 4 ] && [ "$$(cat $(TOP_REVB)/eco_reroute_nets.txt 2>/dev/null | wc -l)" -eq $$attempt ] || exit 1; \
	  echo "change2: session $$attempt stopped on a pin without access point, running again"; \
	done
	test -f $@

$(TOP_REVB)/6_final.gds: $(TOP_REVB)/6_1_fill.odb
	cp $(TOP_REVA)/6_final.sdc $(TOP_REVB)/5_route.sdc
	cp $(TOP_REVA)/6_final.sdc $(TOP_REVB)/6_final.sdc
	$(ORFS_TOP_REVB) GUSTO_BOTH_CORNERS=1 do-6_report do-gds
	test -f $@

top-revb: top-revb-synth $(TOP_REVB)/6_final.gds

revb: engine-revb top-revb

# ----------------------------------------------------------------------------
# Layer comparison
# ----------------------------------------------------------------------------
# Both top GDS hold their engines, so the comparison covers both levels
LAYER_MAP := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

layer-compare:
	$(PYTHON_EXE) $(GUSTO_ROOT)/scripts/compare_layers.py --layers $(LAYER_MAP) --threads $(FLOW_THREADS) \
	  --require-cell gusto_engine $(TOP_REVA)/6_final.gds $(TOP_REVB)/6_final.gds

layer-compare-test:
	LAYER_MAP=$(LAYER_MAP) LAYER_GDS=$(ENGINE_REVA)/6_final.gds \
	  bash $(GUSTO_ROOT)/tests/flow/layer_compare_faults.sh
