# ============================================================================
# config.mk
# ORFS settings of the top
# ============================================================================

GUSTO_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export GUSTO_FLOW := $(GUSTO_ROOT)/flow
ENGINE_RESULT     ?= $(GUSTO_ROOT)/build/flow/gusto_engine/results/asap7/gusto_engine/base

export PLATFORM         = asap7
export DESIGN_NAME      = gusto_dpi
export DESIGN_NICKNAME  = gusto_dpi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
GUSTO_TOP_VERILOG ?= $(GUSTO_ROOT)/rtl/gusto_pkg.sv $(filter-out %/gusto_pkg.sv,$(sort $(wildcard $(GUSTO_ROOT)/rtl/*.sv)))

# The engine's SRAM wrappers are parsed though the engine is a black box,
# so the kit's port-only SRAM stubs are read with them.
export VERILOG_FILES      = $(GUSTO_TOP_VERILOG) \
                            $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.sv \
                            $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_128x64.sv
export SDC_FILE           = $(GUSTO_FLOW)/gusto_dpi/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = gusto_engine fakeram7_256x256 fakeram7_128x64
export CORNER             = WC
export ASAP7_USE_VT       = RVT SLVT
export SYNTH_ARGS         =
export ADDER_MAP_FILE     =

# The engine is a hardened block, read from its abstract. Its Liberty view
# is timed at SS. Synthesis can run before the abstract exists, since the
# engine is a black box there.
export ADDITIONAL_LEFS = $(ENGINE_RESULT)/gusto_engine.lef
export ADDITIONAL_LIBS = $(wildcard $(ENGINE_RESULT)/gusto_engine_ss.lib)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two engines of 141.588 x 192.78 um stand side by side with the 36 um
# keep-out gap between them, under the 20 um band of top logic:
#   W = 2 x 141.588 + 36 = 319.18 um,  H = 192.78 + 20 = 212.78 um  (1.50 to 1)
# W is rounded up to whole sites (0.054 um) and H to whole rows (0.27 um),
# which leaves a band of 20.25 um. The synthesized cells and macros of both
# levels fill 43% of this core. The band and the gap are set by the plan,
# not by the top's own cells, so the core is larger than the cells and
# macros alone would need at 52%.
TOP_CORE_WIDTH  ?= 319.194
TOP_CORE_HEIGHT ?= 213.03
export GUSTO_UTILIZATION = 0.43
TOP_MARGIN      := 2.16

export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) \
  $(shell echo "$(TOP_MARGIN) + $(TOP_CORE_WIDTH)" | bc) $(shell echo "$(TOP_MARGIN) + $(TOP_CORE_HEIGHT)" | bc)
export DIE_AREA  = 0 0 \
  $(shell echo "2 * $(TOP_MARGIN) + $(TOP_CORE_WIDTH)" | bc) $(shell echo "2 * $(TOP_MARGIN) + $(TOP_CORE_HEIGHT)" | bc)

export FOOTPRINT_TCL      = $(GUSTO_FLOW)/gusto_dpi/floorplan.tcl
export POST_FLOORPLAN_TCL = $(GUSTO_FLOW)/gusto_dpi/scan_swap.tcl
export TAPCELL_TCL        = $(GUSTO_FLOW)/common/tapcell.tcl
export PDN_TCL            = $(GUSTO_FLOW)/gusto_dpi/pdn.tcl
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.50
export POST_GLOBAL_PLACE_TCL  = $(GUSTO_FLOW)/gusto_dpi/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(GUSTO_FLOW)/common/report_placed.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# From the tree on, repair sees SS and FF in one session, so that hold is
# fixed at FF. The engine's views there must come from its built tree, since
# the placed views are timed with ideal clocks and hold no insertion delay.
ENGINE_VIEWS  ?= $(ENGINE_RESULT)
FAKERAM_LIBS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
ifeq ($(GUSTO_BOTH_CORNERS),1)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/gusto_engine_ss.lib $(FAKERAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/gusto_engine_ff.lib $(FAKERAM_LIBS)
endif

# The engine's mean insertion delay from its clock pin to its flops (ps),
# measured on its global route. The top registers are delayed to match.
export GUSTO_ENGINE_INSERTION = slow 525 fast 275 typical 365

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(GUSTO_FLOW)/gusto_dpi/pre_cts.tcl
export POST_CTS_TCL           = $(GUSTO_FLOW)/gusto_dpi/post_cts.tcl
export GUSTO_SDC              = $(SDC_FILE)
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Route and reports
# ----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL  = $(GUSTO_FLOW)/gusto_dpi/clock_report.tcl
export PRE_FINAL_REPORT_TCL   = $(GUSTO_FLOW)/gusto_dpi/layer_rc.tcl
