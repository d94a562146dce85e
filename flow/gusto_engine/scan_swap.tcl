# ============================================================================
# scan_swap.tcl
# Engine flops to scan flops after floorplan
# ============================================================================

source $::env(GUSTO_FLOW)/common/scan_util.tcl

set block [ord::get_db_block]
swap_scan_flops $block scan_en
