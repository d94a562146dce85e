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
export SDC_FILE           = $(GUSTO_FLOW)/gusto_dpi/flow.sdc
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
# Two engines of 144.288 x 170.1 um stand flush side by side, each with
# the keep-out inside, under a band of top logic (see the engine's
# settings for the derivation):
#   W = 2 x 144.288 = 288.576 um,  H = 707 rows = 190.89 um,  band 20.79 um
# The die, with 2.16 um margins, is 292.896 x 195.21 um (57,176 um2, 1.50 to
# 1). The frozen cells and macros of both levels, 2 x (5,253 + 8,740) + about
# 650 um2, fill 52.0% of this core.
# The band carries the top's own cells (about 920 um2 after routing in the
# first full pass) and every bus between the top and the engines. Its 77
# rows hold about 1,020 usable east-west tracks (462 M2 clear of the rails,
# about 280 M4 clear of the rail via pads, about 275 M6). The widest cut,
# west of engine 0's beat pins, carries the beat bus (154), engine 0's and
# the dispatcher's events (66 each), the configuration bus (83) and a few
# single nets, about 380 tracks or 37%.
TOP_CORE_WIDTH  ?= 288.576
TOP_CORE_HEIGHT ?= 190.89
TOP_DIE_WIDTH   ?= 292.896
export GUSTO_UTILIZATION = 0.52
TOP_MARGIN      := 2.16

export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) \
  $(shell echo "$(TOP_MARGIN) + $(TOP_CORE_WIDTH)" | bc) $(shell echo "$(TOP_MARGIN) + $(TOP_CORE_HEIGHT)" | bc)
export DIE_AREA  = 0 0 \
  $(TOP_DIE_WIDTH) $(shell echo "2 * $(TOP_MARGIN) + $(TOP_CORE_HEIGHT)" | bc)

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

# The dispatcher's buses to both engines span 180 um. Repaired to the plain
# Liberty limit on the placement estimate, 125 of their drivers came out
# at 340 to 490 ps of slew after extraction, against 320 ps. At a margin of
# 30%, five BUFx3 drivers still came out at 328 to 343 ps, so the margin is
# 40%.
export SLEW_MARGIN            = 40
export CAP_MARGIN             = 20
export POST_GLOBAL_PLACE_TCL  = $(GUSTO_FLOW)/gusto_dpi/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(GUSTO_FLOW)/common/report_placed.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# From the tree on, repair sees SS and FF in one session, so that hold is
# fixed at FF. The engine's views come from its routed database, one corner
# a session, with its built tree.
FAKERAM_LIBS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
ifeq ($(GUSTO_BOTH_CORNERS),1)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_RESULT)/gusto_engine_ss.lib $(FAKERAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_RESULT)/gusto_engine_ff.lib $(FAKERAM_LIBS)
endif

# The engine's insertion delay per corner is read from the files beside its
# views (gusto_engine_insertion_{ss,ff,tt}.txt) by the tree hooks.
export GUSTO_ENGINE_RESULT = $(ENGINE_RESULT)

# Clock sinks further than this from their leaf buffer (um) get a buffer of
# their own, to keep the clock pin slew under 60 ps at TT.
export GUSTO_LEAF_REACH = 25

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(GUSTO_FLOW)/gusto_dpi/pre_cts.tcl
export POST_CTS_TCL           = $(GUSTO_FLOW)/gusto_dpi/post_cts.tcl
export GUSTO_SDC              = $(SDC_FILE)

# The engines' event outputs fan out across the band on high-slew nets,
# and their setup slack fell by 17 ps from global route to extraction, so
# setup is repaired to 40 ps.
export SETUP_SLACK_MARGIN     = 40

# The global-route estimate puts twice the extracted capacitance on the long
# input port nets, so the s_axis_ paths lost 14 to 18 ps of hold after
# extraction. Flat timing also reads hold inside a block a few ps worse than
# the block alone. Hold is repaired to 20 ps for both.
export HOLD_SLACK_MARGIN      = 20

# ----------------------------------------------------------------------------
# Route and reports
# ----------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL  = $(GUSTO_FLOW)/gusto_dpi/clock_report.tcl
export PRE_FINAL_REPORT_TCL   = $(GUSTO_FLOW)/gusto_dpi/layer_rc.tcl

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# Ahead of filler placement, the routed top is timed on extracted parasitics
# in both sign-off modes, one corner a session. Hold under 3 ps gets a delay
# cell at the register's pin, so each port keeps its own buffer as its only
# load. Run 15 was routed 0.41 ps short of hold at FF on two s_axis_ inputs.
export PRE_FILLCELL_TCL       = $(GUSTO_FLOW)/common/eco.tcl
export ECO_SDC_FILES          = $(GUSTO_FLOW)/gusto_dpi/func.sdc $(GUSTO_FLOW)/gusto_dpi/shift.sdc
export ECO_SETUP_MARGIN       = 5
export ECO_HOLD_MARGIN        = 3

# The engines' layout is merged into the top's GDS
export ADDITIONAL_GDS = $(ENGINE_RESULT)/6_final.gds
