# ============================================================================
# eco.tcl
# Revision E engine clock trim and routed timing ECO
# ============================================================================

source $::env(GUSTO_FLOW)/gusto_engine_reve/clock_trim.tcl
source $::env(GUSTO_FLOW)/common/eco.tcl
