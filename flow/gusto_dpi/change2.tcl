# ============================================================================
# change2.tcl
# Change 2 on the routed revision A top
# ============================================================================

# REVB_START_DIR holds the routed revision A results. The stage writes
# 6_1_fill.odb of the revision B variant, from which the stock final report
# and GDS merge run as for revision A.
source $::env(GUSTO_FLOW)/common/tie_swap.tcl
source $::env(GUSTO_FLOW)/common/eco_route.tcl

set start_dir $::env(REVB_START_DIR)
read_db $start_dir/6_final.odb

# ----------------------------------------------------------------------------
# Credit select
# ----------------------------------------------------------------------------
# The kept module under the event merge is found by its name, and exactly
# one such instance must hold cells. Revision A ties its change input low,
# and revision B holds it high from the nearest spare group.
set block [ord::get_db_block]
set hierarchies {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_event_merge\.(?:[^/]*\.)?[^/.]*credit_select[^/.]*)/} [$inst getName] -> hierarchy]} {
    dict set hierarchies $hierarchy 1
  }
}
if {[dict size $hierarchies] != 1} {
  error "expected one credit select under u_event_merge, found [dict size $hierarchies] ([dict keys $hierarchies])"
}
set found [tie_swap_find [lindex [dict keys $hierarchies] 0] lo]

global_route -start_incremental
set changed_nets [tie_swap_apply $found]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
foreach net [concat $changed_nets [eco_listed_nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/5_change2_drc.rpt
eco_detailed_route "change 2" $drc_report
if {![design_is_routed]} {
  error "change 2 left unrouted nets"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$violations > 0} {
  error "change 2 routed with $violations violations (see $drc_report)"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $start_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "change 2 written to $::env(RESULTS_DIR)/6_1_fill.odb"
