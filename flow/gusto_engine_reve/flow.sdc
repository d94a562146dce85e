# ============================================================================
# flow.sdc
# Revision E engine constraints for placement, tree and repair
# ============================================================================

source $::env(GUSTO_FLOW)/gusto_engine_reve/func.sdc

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------
# scan_en and test_mode are left free in the flow, so that repair buffers
# the scan enable net and fixes hold on the shift paths as well. Sign-off
# holds both by case analysis in each of its modes.
unset_case_analysis [get_ports {scan_en test_mode}]

# The root gate's test enable shares its setup check with the enable. At
# 1.000 ns a 400 ps budget on test_mode left that check failing by 20 ps,
# which stopped repair from working on the enable, so test_mode gets only
# its wire and buffer.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -max 100 [get_ports test_mode]
set_input_delay {*}$outside -min 0   [get_ports {scan_en test_mode}]
