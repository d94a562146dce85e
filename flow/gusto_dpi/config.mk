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
# Clock tree and reports
# ----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(GUSTO_FLOW)/common/post_cts.tcl
export PRE_FINAL_REPORT_TCL   = $(GUSTO_FLOW)/gusto_dpi/layer_rc.tcl
export GUSTO_SDC              = $(SDC_FILE)
