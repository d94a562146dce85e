# ============================================================================
# config.mk
# ORFS settings of the revision E engine
# ============================================================================

# Revision E keeps revision D's outline, pins, floorplan, power grid and
# clock tree plan at a core period of 1.000 ns. Its own modules in
# rtl/reve/ replace those of revision D, which replace revision A's.
REVE_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
REVE_RTL        ?= $(REVE_ROOT)/rtl/reve
REVE_SOURCES    := $(sort $(wildcard $(REVE_RTL)/*.sv))
REVE_FROM_D     := $(filter-out $(addprefix %/,$(notdir $(REVE_SOURCES))),$(sort $(wildcard $(REVE_ROOT)/rtl/revd/*.sv)))
REVE_REPLACED   := $(addprefix %/,$(notdir $(REVE_SOURCES) $(REVE_FROM_D))) %/gusto_pkg.sv %/gusto_skip_select.sv %/gusto_credit_select.sv
GUSTO_VERILOG   := $(REVE_ROOT)/rtl/gusto_pkg.sv $(REVE_SOURCES) $(REVE_FROM_D) \
                   $(filter-out $(REVE_REPLACED),$(sort $(wildcard $(REVE_ROOT)/rtl/*.sv)))

include $(REVE_ROOT)/flow/gusto_engine/config.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SDC_FILE               = $(GUSTO_FLOW)/gusto_engine_reve/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL      =

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL  = $(GUSTO_FLOW)/gusto_engine_revd/post_global_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Revision D's tree plan, with the root gate moved beside the clock pin
# first: the history bank gates and the SRAM clock pins
# are hung on the tree after it is built, with BUFx6f leaves under a BUFx12
# trunk.
export PRE_CTS_TCL            = $(GUSTO_FLOW)/gusto_engine_reve/pre_cts.tcl
export POST_CTS_TCL           = $(GUSTO_FLOW)/gusto_engine_reve/post_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -balance_levels \
                                -buf_list {BUFx12_ASAP7_75t_R BUFx6f_ASAP7_75t_R} \
                                -root_buf BUFx12_ASAP7_75t_R -sink_clustering_buffer BUFx6f_ASAP7_75t_R
export GUSTO_PORT_SPREAD      = 20

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
export ECO_SDC_FILES          = $(GUSTO_FLOW)/gusto_engine_reve/func.sdc
# The tree is trimmed on extracted parasitics first (clock_trim.tcl)
export PRE_FILLCELL_TCL       = $(GUSTO_FLOW)/gusto_engine_reve/eco.tcl
