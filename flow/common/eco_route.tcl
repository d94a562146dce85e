# ============================================================================
# eco_route.tcl
# Detailed route of a change stage
# ============================================================================

# The router can stop on a pin of a net outside the change whose access
# point it never computed, because that net was routed and only its wiring
# was ripped up in a later iteration (DRT-1231). A second route in the same
# session starts from the stopped router's state and did not converge (12
# violations after 64 iterations), so the stage instead lists the net and
# fails, and make runs the stage again from the start database. Each later
# session removes the wiring of every listed net with its own changed nets,
# so that their pins are accessed from the first iteration.
proc eco_listed_nets_file {} {
  return $::env(RESULTS_DIR)/eco_reroute_nets.txt
}

proc eco_listed_nets {} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists [eco_listed_nets_file]]} {
    return $nets
  }
  set handle [open [eco_listed_nets_file]]
  foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "listed net $name is not in the database"
    }
    lappend nets $net
  }
  close $handle
  return $nets
}

proc eco_detailed_route {stage drc_report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error $message
  }

  set block     [ord::get_db_block]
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
  set handle [open [eco_listed_nets_file] a]
  puts $handle [$net getName]
  close $handle
  error "$stage: $pin_name has no access point, so [$net getName] is listed to be routed again from the start database"
}
