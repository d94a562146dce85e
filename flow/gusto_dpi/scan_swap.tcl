# ============================================================================
# scan_swap.tcl
# Top flops to scan flops after floorplan
# ============================================================================

source $::env(GUSTO_FLOW)/common/scan_util.tcl

set block [ord::get_db_block]
set ::scan_port_registers [handshake_port_registers $block]

swap_scan_flops $block scan_en
