# ============================================================================
# report_clock_tree.tcl
# Clock tree figures after CTS, one corner
# ============================================================================

set corner $::env(REPORT_CORNER)

# One corner a session, as sign-off loads them
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib_file
}
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(RESULTS_DIR)/4_cts.sdc
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source $::env(GUSTO_FLOW)/common/clock_figures.tcl
