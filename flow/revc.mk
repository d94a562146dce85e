# ============================================================================
# revc.mk
# Revision C from the routed revision B top
# ============================================================================

# Included after revb.mk. Revision C changes only the top, so its top takes
# the engine's revision B views and starts from the routed revision B top.
REVC_BUILD    ?= $(GUSTO_ROOT)/build/revc
REVC_RTL      := $(REVC_BUILD)/rtl
REVC_PATCHES  := $(REVB_PATCHES) $(GUSTO_ROOT)/eco/change3.patch
TOP_REVC      := $(TOP_WORK)/results/asap7/gusto_dpi/revc

REVC_VERILOG   = $(REVC_RTL)/gusto_pkg.sv $$(LC_ALL=C ls $(REVC_RTL)/*.sv | grep -v /gusto_pkg.sv | tr '\n' ' ')

ORFS_TOP_REVC = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(GUSTO_ROOT)/flow/gusto_dpi/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(FLOW_THREADS) FLOW_VARIANT=revc \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" ENGINE_RESULT=$(ENGINE_REVB)

.PHONY: revc-rtl top-revc-synth top-revc revc layer-compare-revc

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
revc-rtl: $(REVC_RTL)/.patched

$(REVC_RTL)/.patched: $(REVC_PATCHES) $(wildcard $(GUSTO_ROOT)/rtl/*.sv)
	rm -rf $(REVC_RTL)
	mkdir -p $(REVC_BUILD)
	cp -a $(GUSTO_ROOT)/rtl $(REVC_RTL)
	for patch in $(REVC_PATCHES); do \
	  echo "revc: applying $$(basename $$patch)"; \
	  patch -p1 -d $(REVC_BUILD) --forward --batch --no-backup-if-mismatch <$$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The patched RTL is synthesised on its own, and revision C's layout is
# proved against that netlist. The layout itself comes from change 3's stage.
top-revc-synth: revc-rtl
	$(ORFS_TOP_REVC) GUSTO_TOP_VERILOG="$(REVC_VERILOG)" $(TOP_REVC)/1_2_yosys.v

$(TOP_REVC)/6_1_fill.odb: $(TOP_REVB)/6_final.gds $(GUSTO_ROOT)/flow/gusto_dpi/change3.tcl $(GUSTO_ROOT)/flow/common/eco_route.tcl
	rm -f $(TOP_REVC)/eco_reroute_nets.txt
	for attempt in 1 2 3 4; do \
	  stem=5_4_change3; [ $$attempt -eq 1 ] || stem=5_4_change3_$$attempt; \
	  REVC_START_DIR=$(TOP_REVB) $(TOP_ROUTE_SLOT) $(ORFS_TOP_REVC) \
	    RUN_SCRIPT=$(GUSTO_ROOT)/flow/gusto_dpi/change3.tcl RUN_LOG_NAME_STEM=$$stem run && break; \
	  [ $$attempt -lt 4 ] && [ "$$(cat $(TOP_REVC)/eco_reroute_nets.txt 2>/dev/null | wc -l)" -eq $$attempt ] || exit 1; \
	  echo "change3: session $$attempt stopped on a pin without access point, running again"; \
	done
	test -f $@

# The final report and the GDS merge are ORFS's own, on the changed database
$(TOP_REVC)/6_final.gds: $(TOP_REVC)/6_1_fill.odb
	cp $(TOP_REVB)/6_final.sdc $(TOP_REVC)/5_route.sdc
	cp $(TOP_REVB)/6_final.sdc $(TOP_REVC)/6_final.sdc
	$(ORFS_TOP_REVC) GUSTO_BOTH_CORNERS=1 do-6_report do-gds
	test -f $@

top-revc: top-revc-synth $(TOP_REVC)/6_final.gds

revc: top-revc

# ----------------------------------------------------------------------------
# Layer comparison
# ----------------------------------------------------------------------------
# Revision C's top against revision A's and against revision B's
layer-compare-revc:
	status=0; \
	for base in $(TOP_REVA) $(TOP_REVB); do \
	  echo "layer-compare-revc: $$base/6_final.gds against $(TOP_REVC)/6_final.gds"; \
	  $(PYTHON_EXE) $(GUSTO_ROOT)/scripts/compare_layers.py --layers $(LAYER_MAP) --threads $(FLOW_THREADS) \
	    --require-cell gusto_engine $$base/6_final.gds $(TOP_REVC)/6_final.gds || status=1; \
	done; \
	exit $$status
