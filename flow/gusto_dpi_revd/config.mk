# ============================================================================
# config.mk
# ORFS settings of the revision D top
# ============================================================================

# Revision D keeps revision C's outline, pins, keep-out, power grid and
# power pins, so those are read from revision A's file and only the
# sources and the steps that differ are set here.
REVD_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
REVD_SOURCES      := $(sort $(wildcard $(REVD_ROOT)/rtl/revd/*.sv))
REVD_REPLACED     := $(addprefix %/,$(notdir $(REVD_SOURCES))) %/gusto_pkg.sv %/gusto_skip_select.sv %/gusto_credit_select.sv
GUSTO_TOP_VERILOG := $(REVD_ROOT)/rtl/gusto_pkg.sv $(REVD_SOURCES) \
                     $(filter-out $(REVD_REPLACED),$(sort $(wildcard $(REVD_ROOT)/rtl/*.sv)))
ENGINE_RESULT     ?= $(REVD_ROOT)/build/flow/gusto_engine/results/asap7/gusto_engine/revd

include $(REVD_ROOT)/flow/gusto_dpi/config.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SDC_FILE               = $(GUSTO_FLOW)/gusto_dpi_revd/flow.sdc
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
# The tree is built for power, on revision A's hooks. On one placement,
# BUFx6f leaves took the clock network's power at TT from 0.96 mW (revision
# A's BUFx12 tree) to 0.71 mW on the placement estimate, with 43 ps of clock
# pin slew at SS after the tree and 48 ps at global route. BUFx8 in
# clusters of 25 saved 0.06 mW more but reached 61 ps at SS at global
# route, over the 60 ps limit.
# The builder's dummy loads are left out. It had added 66 inverters, 35 of
# them SLVT, and on a BUFx12 tree the port registers stood 2 ps closer to
# the mean without them.
export CTS_BUF_LIST           = BUFx6f_ASAP7_75t_R
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                                -buf_list $(CTS_BUF_LIST)
