# ============================================================================
# eco_route.tcl
# Detailed route of a change stage, with retries
# ============================================================================

# The router can stop on a pin of a net outside the change that has lost
# its access point (DRT-1231). That net's wiring is removed and the route is
# run again, at most three more times. Returns the names of the nets whose
# wiring was removed, so that the stage can list them among the moved nets.
proc eco_detailed_route {stage drc_report} {
  set block    [ord::get_db_block]
  set rerouted {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      return $rerouted
    }
    if {$attempt > 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
      error $message
    }

    set separator [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
    set inst      [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$stage: no instance for $pin_name, which stopped the router"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    puts "$stage: $pin_name has no access point, so [$net getName] is routed again"
    lappend rerouted [$net getName]

    global_route -start_incremental
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    global_route -end_incremental
  }
}
