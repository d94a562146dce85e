# ============================================================================
# pre_floorplan.tcl
# Revision B hooks kept through dead-logic removal
# ============================================================================

# The any-flag register of the copy unit has no load in revision A, so the
# floorplan's dead-logic removal would take it and its output inverter out.
# The metal-only change reads it through spare logic, so both are kept.
# The footprint script frees them again once the removal has run, since
# the supply connection skips dont_touch cells.
set block    [ord::get_db_block]
set any_flag [$block findNet u_scan.u_copy_unit.source_any_flag]
if {$any_flag eq "NULL"} {
  utl::error FLW 951 "net u_scan.u_copy_unit.source_any_flag is missing from the netlist"
}
set kept 0
foreach inst [$block getInsts] {
  if {[string match *source_any_flag* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
set driver [$any_flag getFirstOutput]
if {$driver ne "NULL"} {
  [$driver getInst] setDoNotTouch 1
  incr kept
}
utl::info FLW 952 "kept $kept cells of the any-flag register"
