# ============================================================================
# eco.tcl
# Routed timing ECO of the engine
# ============================================================================

# The engine's ECO is judged in the functional mode alone
if {![info exists ::env(ECO_SDC_FILES)]} {
  set ::env(ECO_SDC_FILES) $::env(GUSTO_FLOW)/gusto_engine/func.sdc
}
source $::env(GUSTO_FLOW)/common/eco.tcl
