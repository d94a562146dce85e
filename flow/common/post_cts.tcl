# ============================================================================
# post_cts.tcl
# Constraints read again once the tree is built
# ============================================================================

# Port budgets count from the mean arrival at the port registers, which is
# known only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(GUSTO_SDC)
repair_timing_helper
detailed_placement
