# ============================================================================
# eco.tcl
# Revision E top clock trim and routed timing ECO
# ============================================================================

source $::env(GUSTO_FLOW)/gusto_dpi_reve/clock_trim.tcl
source $::env(GUSTO_FLOW)/common/eco.tcl
