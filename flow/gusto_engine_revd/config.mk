# ============================================================================
# config.mk
# ORFS settings of the revision D engine
# ============================================================================

# Revision D keeps revision A's outline, pins, floorplan, power grid and
# synthesis settings, so those are read from revision A's file and only the
# sources and the steps from placement on are set here.
REVD_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
REVD_SOURCES    := $(sort $(wildcard $(REVD_ROOT)/rtl/revd/*.sv))
REVD_REPLACED   := $(addprefix %/,$(notdir $(REVD_SOURCES))) %/gusto_pkg.sv %/gusto_skip_select.sv %/gusto_credit_select.sv
GUSTO_VERILOG   := $(REVD_ROOT)/rtl/gusto_pkg.sv $(REVD_SOURCES) \
                   $(filter-out $(REVD_REPLACED),$(sort $(wildcard $(REVD_ROOT)/rtl/*.sv)))

include $(REVD_ROOT)/flow/gusto_engine/config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Revision A keeps the any-flag register of change 1 through dead-logic
# removal. Revision D reads it in the skip select, so nothing is kept.
export PRE_FLOORPLAN_TCL    =

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(REVD_ROOT)/flow/gusto_engine_revd/post_global_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is built for power. The history bank gates and the SRAM clock
# pins are taken off before the tree and hung on it afterwards, and the
# builder balances the levels below the class map and staging gates.
export PRE_CTS_TCL          = $(REVD_ROOT)/flow/gusto_engine_revd/pre_cts.tcl
export POST_CTS_TCL         = $(REVD_ROOT)/flow/gusto_engine_revd/post_cts.tcl
# Leaves are BUFx6f. On revision D's placement, BUFx6f leaves under a
# BUFx12 trunk cut the tree's power at full clock rate from 5.04 to 4.05 mW
# at TT against BUFx12 throughout, and narrowed the spread of the register
# arrivals at SS from 500-600 ps to 480-580 ps.
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -balance_levels \
                              -buf_list {BUFx12_ASAP7_75t_R BUFx6f_ASAP7_75t_R} \
                              -root_buf BUFx12_ASAP7_75t_R -sink_clustering_buffer BUFx6f_ASAP7_75t_R

# Leaves of port registers more than this many ps ahead of the mean arrival
# of all registers at the slow corner get delay buffers after the tree.
export GUSTO_PORT_SPREAD    = 20

# ----------------------------------------------------------------------------
# Routed ECO
# ----------------------------------------------------------------------------
# The clock trim goes ahead of revision A's timing ECO. With the 8-entry
# event queue, run 36 routed the reset register 65.4 ps after the port
# registers' mean at SS, against a window of 55.6 ps.
export PRE_FILLCELL_TCL     = $(REVD_ROOT)/flow/gusto_engine_revd/eco.tcl
