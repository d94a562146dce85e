# ============================================================================
# config.mk
# ORFS settings of the revision E top
# ============================================================================

# Revision E keeps revision D's outline, pins, keep-out, power grid and
# power pins at a core period of 1.000 ns. Its own modules in rtl/reve/
# replace those of revision D, which replace revision A's.
REVE_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
REVE_RTL          ?= $(REVE_ROOT)/rtl/reve
REVE_SOURCES      := $(sort $(wildcard $(REVE_RTL)/*.sv))
REVE_FROM_D       := $(filter-out $(addprefix %/,$(notdir $(REVE_SOURCES))),$(sort $(wildcard $(REVE_ROOT)/rtl/revd/*.sv)))
REVE_REPLACED     := $(addprefix %/,$(notdir $(REVE_SOURCES) $(REVE_FROM_D))) %/gusto_pkg.sv %/gusto_skip_select.sv %/gusto_credit_select.sv
GUSTO_TOP_VERILOG := $(REVE_ROOT)/rtl/gusto_pkg.sv $(REVE_SOURCES) $(REVE_FROM_D) \
                     $(filter-out $(REVE_REPLACED),$(sort $(wildcard $(REVE_ROOT)/rtl/*.sv)))
ENGINE_RESULT     ?= $(REVE_ROOT)/build/flow/gusto_engine/results/asap7/gusto_engine/reve

include $(REVE_ROOT)/flow/gusto_dpi/config.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SDC_FILE               = $(GUSTO_FLOW)/gusto_dpi_reve/flow.sdc
export SYNTH_CANONICALIZE_TCL = $(GUSTO_FLOW)/gusto_dpi_revd/synth_keep.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL     = $(GUSTO_FLOW)/gusto_dpi_revd/post_floorplan.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL  = $(GUSTO_FLOW)/gusto_dpi_revd/post_global_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Revision D's tree: BUFx6f throughout, without the builder's dummy loads
export CTS_BUF_LIST           = BUFx6f_ASAP7_75t_R
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                                -buf_list $(CTS_BUF_LIST)

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
export ECO_SDC_FILES          = $(GUSTO_FLOW)/gusto_dpi_reve/func.sdc $(GUSTO_FLOW)/gusto_dpi/shift.sdc
# The tree is trimmed on extracted parasitics first (clock_trim.tcl)
export PRE_FILLCELL_TCL       = $(GUSTO_FLOW)/gusto_dpi_reve/eco.tcl
