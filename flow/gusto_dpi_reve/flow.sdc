# ============================================================================
# flow.sdc
# Revision E top constraints for placement, tree and repair
# ============================================================================

source $::env(GUSTO_FLOW)/gusto_dpi_reve/func.sdc

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------
# scan_en and test_mode are left free in the flow, so that repair buffers the
# scan enable net to the top's scan flops. Sign-off holds both by case
# analysis in each of its modes.
unset_case_analysis [get_ports {scan_en test_mode}]

# The enables are constant in every sign-off mode, so their paths get only
# a loose bound, the shift period less the tester's 20% budget, and no hold
# check. The bound needs a clocked start: under revision A's false path, or
# under a bound from an unclocked port, check_setup reports the 1,108 scan
# enable pins as unconstrained.
set_input_delay 0 -clock core_clk [get_ports {scan_en test_mode}]
set_max_delay 8000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
