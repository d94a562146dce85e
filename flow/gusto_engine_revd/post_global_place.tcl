# ============================================================================
# post_global_place.tcl
# Revision D engine scan stitching and spare groups
# ============================================================================

source $::env(GUSTO_FLOW)/common/scan_util.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Four chains on core_clk
# ----------------------------------------------------------------------------
set chains [order_into_chains [scan_flops_on_clock $block clk] 4]
set chain 0
foreach flops $chains {
  set in_net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_load [tied_output_load [$block findBTerm "scan_out\[$chain\]"]]
  stitch_chain $block $flops $in_net $out_load
  utl::info FLW 921 "chain $chain: [llength $flops] flops"
  incr chain
}
utl::info FLW 922 "removed [remove_unloaded_ties $block] unused tie cells"

# Buffers from timing-driven placement join the supplies here
global_connect

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source $::env(GUSTO_FLOW)/revd/spares.tcl
