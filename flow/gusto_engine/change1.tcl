# ============================================================================
# change1.tcl
# Change 1 on the routed revision A engine
# ============================================================================

# REVB_START_DIR holds the routed revision A results. The stage writes
# 6_1_fill.odb of the revision B variant, from which the stock final report
# and GDS merge run as for revision A.
source $::env(GUSTO_FLOW)/common/tie_swap.tcl

set start_dir $::env(REVB_START_DIR)
read_db $start_dir/6_final.odb

# ----------------------------------------------------------------------------
# Skip select
# ----------------------------------------------------------------------------
# Revision A ties the kept module's change enable low. Revision B holds
# every gate that it feeds high, from one of the two spare groups placed
# beside the select gate.
set found [tie_swap_find u_scan.u_copy_unit.u_skip_select lo]

global_route -start_incremental
set changed_nets [tie_swap_apply $found]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_change1_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} {
  error "change 1 left unrouted nets"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  error "change 1 routed with $violations violations (see $drc_report)"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $start_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "change 1 written to $::env(RESULTS_DIR)/6_1_fill.odb"
