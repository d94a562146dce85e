# ============================================================================
# eco.tcl
# Revision D engine clock trim and routed timing ECO
# ============================================================================

# The ungated branch of the reset register is shortened on placement
# estimates in post_cts.tcl and routes later than estimated, as in revision
# E, so revision E's trim on extracted parasitics is run here too.
if {![info exists ::env(ECO_SDC_FILES)]} {
  set ::env(ECO_SDC_FILES) $::env(GUSTO_FLOW)/gusto_engine/func.sdc
}
source $::env(GUSTO_FLOW)/gusto_engine_reve/clock_trim.tcl
source $::env(GUSTO_FLOW)/common/eco.tcl
