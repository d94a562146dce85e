# ============================================================================
# config.mk
# ORFS settings of the engine
# ============================================================================

GUSTO_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export GUSTO_FLOW      := $(GUSTO_ROOT)/flow
ASAP7_DIR       := $(FLOW_HOME)/platforms/asap7

export PLATFORM         = asap7
export DESIGN_NAME      = gusto_engine
export DESIGN_NICKNAME  = gusto_engine

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
GUSTO_VERILOG ?= $(GUSTO_ROOT)/rtl/gusto_pkg.sv $(filter-out %/gusto_pkg.sv,$(sort $(wildcard $(GUSTO_ROOT)/rtl/*.sv)))

export VERILOG_FILES      = $(GUSTO_VERILOG)
export SDC_FILE           = $(GUSTO_FLOW)/gusto_engine/flow.sdc

# The flow SDC reads the functional one, so the period that ABC maps for is
# given here.
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = RVT SLVT

# ABC maps the logic. The kit's adder map (FAx1, HAxp5) is left out because
# its ripple cells are slow at SS. Generic synthesis (-noabc) would give
# 61,000 cells, over the engine's sign-off limit of 42,000 logic cells.
export SYNTH_ARGS         =
export ADDER_MAP_FILE     =

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram7_256x256.lef \
                         $(ASAP7_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram7_128x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two engines stand flush side by side under the top's band, and carry the
# keep-out themselves, so the top's core is two engines wide. The top's core
# holds the cells and macros of both levels at the starting utilization of
# 52%, and each engine holds its own at about 60%:
#   engine core  (A_cells + 8,740) / 0.60 + 900 keep-out = 24,222 um2
#                with A_cells = 5,253 um2 at RTL freeze
#   width W      a multiple of 0.432 um (sites of 0.054, M5 pitch of 0.048),
#                so that engine 1 lands on engine 0's pin tracks
#   top die      (2 W + 4.32) x (H_engine + band + 4.32) at 1.5 to 1
# W = 334 x 0.432 = 144.288 um gives a top core of 288.576 um and a die
# 292.896 um wide, 195.264 um high at 1.5 to 1, so the top's core is
# 190.89 um high in whole rows and the die 195.21 um.
# The engine's core of 24,222 um2 over 143.208 um needs 169.14 um. The
# engine is rounded down to 630 rows, 170.1 um (core 169.02 um, 60.04%
# without the keep-out), and the band is 20.79 um.
ENGINE_WIDTH  ?= 144.288
ENGINE_HEIGHT ?= 170.1
export GUSTO_UTILIZATION = 0.60

export DIE_AREA          = 0 0 $(ENGINE_WIDTH) $(ENGINE_HEIGHT)
export CORE_AREA         = 0.54 0.54 $(shell echo $(ENGINE_WIDTH) - 0.54 | bc) $(shell echo $(ENGINE_HEIGHT) - 0.54 | bc)
export PRE_FLOORPLAN_TCL = $(GUSTO_FLOW)/gusto_engine/pre_floorplan.tcl
export FOOTPRINT_TCL     = $(GUSTO_FLOW)/gusto_engine/floorplan.tcl
export POST_FLOORPLAN_TCL = $(GUSTO_FLOW)/gusto_engine/scan_swap.tcl
export TAPCELL_TCL       = $(GUSTO_FLOW)/common/tapcell.tcl
export PDN_TCL           = $(GUSTO_FLOW)/gusto_engine/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY               = 0.62
export POST_GLOBAL_PLACE_TCL       = $(GUSTO_FLOW)/gusto_engine/post_global_place.tcl
export POST_DETAIL_PLACE_TCL       = $(GUSTO_FLOW)/common/report_placed.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# From the tree on, repair sees SS and FF in one session, so that hold is
# fixed at FF. Placement stays on the slow corner alone, as CI runs it.
ifeq ($(GUSTO_BOTH_CORNERS),1)
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif

# The tree is built of RVT BUFx12 alone. Left to choose, the builder makes
# clusters of about 10 flops within 50 um under six even levels. Clusters of
# 20 within 50 um were tried on the second outline: the tree came out with
# five levels to some leaves and six to others, and its leaves spread over
# 159 ps at SS against 89 ps before, so the builder's choice stands.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(GUSTO_FLOW)/common/pre_cts.tcl
export POST_CTS_TCL           = $(GUSTO_FLOW)/common/post_cts.tcl
export GUSTO_SDC              = $(SDC_FILE)

# Leaf buffers more than this many ps ahead of the latest leaf at the slow
# corner get delay buffers after the tree is built. Run 11's tree spread
# 89 ps on the placement estimate and left the port registers 63 ps after
# the mean at sign-off; a trial on run 11's placement at 35 ps put them
# within -27 and +19 ps of the mean on the placement estimate.
export GUSTO_LEAF_SPREAD      = 35

# The first routed engine read 13 ps less setup slack and 11 ps less hold
# slack than at global route, and flat timing across the top reads hold
# inside an engine a few ps worse again. Hold is therefore repaired to
# 15 ps ahead of routing, and slew to 20% under the limit after two
# placement buffers routed 7% over it. Run 11, repaired to +20.6 ps of setup
# at global route, read -4.68 ps at sign-off, so setup is repaired to 35 ps.
export SETUP_SLACK_MARGIN     = 35
export HOLD_SLACK_MARGIN      = 15
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL  = $(GUSTO_FLOW)/common/clock_figures.tcl

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# Ahead of filler placement, the routed engine is timed on extracted
# parasitics. Setup under 5 ps gets threshold swaps, and hold under 3 ps a
# delay cell ahead of the endpoint, with only the changed nets routed again.
# On run 11, 17 swaps took setup at SS from -4.68 to +10.37 ps; run 13 was
# routed 6.8 ps short of hold at FF on three scan inputs.
export PRE_FILLCELL_TCL       = $(GUSTO_FLOW)/gusto_engine/eco.tcl
export ECO_SETUP_MARGIN       = 5
export ECO_HOLD_MARGIN        = 3
