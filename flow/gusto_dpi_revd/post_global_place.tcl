# ============================================================================
# post_global_place.tcl
# Revision D top scan stitching and spare groups
# ============================================================================

source $::env(GUSTO_FLOW)/common/scan_util.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains of the top's own flops
# ----------------------------------------------------------------------------
# The engines take the first four chains each, straight from the ports.
# The last four chains are the top's: three on core_clk, one on fabric_clk.
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
set first_top_chain [expr {$chain_count - 4}]

set core_chains   [order_into_chains [scan_flops_on_clock $block core_clk] 3]
set fabric_chains [order_into_chains [scan_flops_on_clock $block fabric_clk] 1]

set chain $first_top_chain
foreach flops [concat $core_chains $fabric_chains] {
  set in_net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_load [tied_output_load [$block findBTerm "scan_out\[$chain\]"]]
  stitch_chain $block $flops $in_net $out_load
  utl::info FLW 921 "chain $chain: [llength $flops] flops"
  incr chain
}
utl::info FLW 922 "removed [remove_unloaded_ties $block] unused tie cells"

# ----------------------------------------------------------------------------
# Chain input buffers
# ----------------------------------------------------------------------------
# The ports were buffered before the chains were stitched, so each chain's
# input port gets its own buffer here. Without one, scan_in[11] met its
# first flop directly and missed hold after extraction.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain $first_top_chain} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_${chain}_buffer]
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2000}]
  $buffer setPlacementStatus PLACED
  set buffered_net [odb::dbNet_create $block scan_in_${chain}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $buffered_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered_net
}

# Buffers from timing-driven placement join the supplies here
global_connect

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Revision D has no credit select to anchor on, so its own groups sit
# beside the event merge's credit count and the register block's address.
source $::env(GUSTO_FLOW)/revd/spares.tcl
