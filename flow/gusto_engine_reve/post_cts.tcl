# ============================================================================
# post_cts.tcl
# Revision E root gate move, then revision D's tree steps
# ============================================================================

move_root_gate
source $::env(GUSTO_FLOW)/gusto_engine_revd/post_cts.tcl
