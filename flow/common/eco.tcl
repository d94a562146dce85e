# ============================================================================
# eco.tcl
# Timing ECO on a routed level
# ============================================================================
#
# Sourced ahead of filler placement, on the routed database in a session of
# its own. The last setup misses after routing, and pins over their slew
# limit, are repaired by threshold swaps, which keep every footprint and
# wire. Hold misses get a delay cell
# ahead of the endpoint pin, and only the nets that changed are routed again.
# The changes are picked on extracted parasitics by eco_pick.tcl, in one
# session for each sign-off mode (ECO_SDC_FILES) and flow corner (CORNERS,
# each with its own Liberty list), since extraction leaves wires that the
# GDS then lacks.

if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] < 2} {
  error "the routed ECO needs CORNERS with a slow and a fast corner"
}
set setup_corner [lindex $::env(CORNERS) 0]
if {[info exists ::env(ECO_SETUP_CORNER)]} {
  set setup_corner $::env(ECO_SETUP_CORNER)
}

set eco_dir $::env(OBJECTS_DIR)/eco
file delete -force $eco_dir
file mkdir $eco_dir
set change_list $::env(RESULTS_DIR)/5_eco_changes.txt
file delete $change_list
set ::env(ECO_SPEF)  $eco_dir/5_eco.spef
set ::env(ECO_SWAPS) $eco_dir/swaps.txt

# Delay cells by the setup slack that each needs at its endpoint (ps).
# HB4xp67 adds 70 to 105 ps at SS, BUFx2 25 to 31.
set delay_cells {HB4xp67_ASAP7_75t_R 150 BUFx2_ASAP7_75t_R 40}
set ::env(ECO_SETUP_ROOM) [lindex $delay_cells 1]

set ::eco_openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable]}]

proc eco_session {step sdc corner findings} {
  set mode [file rootname [file tail $sdc]]
  set libraries $::env([string toupper $corner]_LIB_FILES)
  exec env ECO_STEP=$step ECO_SDC=$sdc ECO_MODE=$mode ECO_CORNER=$corner \
    ECO_LIB_FILES=$libraries ECO_FINDINGS=$findings \
    $::eco_openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(GUSTO_FLOW)/common/eco_pick.tcl >@ stdout 2>@ stderr
  if {![file exists $findings]} {
    error "no findings from eco_pick.tcl in $step at $mode $corner"
  }
  set handle [open $findings]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

# Worst slack of each mode and corner, with endpoint slack in ::eco_hold and
# ::eco_setup (least over all sessions)
proc eco_judge {label} {
  set ::eco_hold  [dict create]
  set ::eco_setup [dict create]
  set worst {}
  foreach sdc $::env(ECO_SDC_FILES) {
    foreach corner $::env(CORNERS) {
      set mode [file rootname [file tail $sdc]]
      set lines [eco_session judge $sdc $corner $::env(OBJECTS_DIR)/eco/${label}_${mode}_$corner.txt]
      foreach line $lines {
        lassign $line kind name slack
        switch $kind {
          worst {
            lappend worst $line
          }
          hold -
          setup {
            set table ::eco_$kind
            if {![dict exists [set $table] $name] || $slack < [dict get [set $table] $name]} {
              dict set $table $name $slack
            }
          }
          default {
            error "unknown finding: $line"
          }
        }
      }
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------
set routed [eco_judge before]
set hold_before  $::eco_hold
set setup_before $::eco_setup
set swaps_wanted 0
foreach line $routed {
  lassign $line kind mode corner setup hold slew_over
  puts [format "ECO before, %s %s: setup %.2f ps, hold %.2f ps, %d pins over their slew limit" \
    $mode $corner $setup $hold $slew_over]
  if {$corner eq $setup_corner && ($setup < $::env(ECO_SETUP_MARGIN) || $slew_over > 0)} {
    set swaps_wanted 1
  }
}

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# Each mode picks swaps at the setup corner on top of the earlier modes'.
# Swaps that take hold at any mode and corner below both zero and its
# figure as routed are dropped as a whole.
set swaps {}
if {$swaps_wanted} {
  foreach sdc $::env(ECO_SDC_FILES) {
    set mode [file rootname [file tail $sdc]]
    foreach line [eco_session swap $sdc $setup_corner $eco_dir/swap_${mode}.txt] {
      if {$line ne ""} {
        lappend swaps $line
      }
    }
    set handle [open $::env(ECO_SWAPS) w]
    puts $handle [join $swaps \n]
    close $handle
  }
}

if {[llength $swaps] > 0} {
  set swapped [eco_judge swapped]
  set broken 0
  foreach line $routed line_after $swapped {
    lassign $line kind mode corner setup hold
    set hold_after [lindex $line_after 4]
    puts [format "ECO swapped, %s %s: setup %.2f ps, hold %.2f ps, %d pins over their slew limit" \
      $mode $corner [lindex $line_after 3] $hold_after [lindex $line_after 5]]
    if {$hold_after < min(0.0, $hold)} {
      set broken 1
    }
  }
  if {$broken} {
    puts "ECO: [llength $swaps] threshold swaps dropped, since they break hold"
    set swaps {}
    file delete $::env(ECO_SWAPS)
    set ::eco_hold  $hold_before
    set ::eco_setup $setup_before
  }
}

# ----------------------------------------------------------------------------
# Hold endpoints
# ----------------------------------------------------------------------------
# Each endpoint under the hold margin at any mode and corner gets the
# largest delay cell that its least setup slack allows
set hold_ends {}
foreach {name hold_slack} [lsort -stride 2 -index 1 -real [dict get $::eco_hold]] {
  set setup_slack [expr {[dict exists $::eco_setup $name] ? [dict get $::eco_setup $name] : $::env(ECO_SETUP_ROOM)}]
  set cell {}
  foreach {candidate room} $delay_cells {
    if {$setup_slack >= $room} {
      set cell $candidate
      break
    }
  }
  if {$cell eq {}} {
    puts [format "ECO hold endpoint %s (%.2f ps) left alone: setup slack %.1f ps" \
      $name $hold_slack $setup_slack]
    continue
  }
  lappend hold_ends [list $name $cell $hold_slack]
}

set handle [open $change_list w]
foreach swap $swaps {
  puts $handle $swap
}
foreach entry $hold_ends {
  puts $handle [list hold {*}$entry]
}
close $handle
file delete $::env(ECO_SPEF)
puts "ECO picked: [llength $swaps] threshold swaps, [llength $hold_ends] hold endpoints"

# ----------------------------------------------------------------------------
# Swaps in the database
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach swap $swaps {
  lassign $swap kind name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "change list does not match the database at $name"
  }
  set master [[ord::get_db] findMaster $after]
  if {[$master getWidth] != [[$inst getMaster] getWidth]
      || [$master getHeight] != [[$inst getMaster] getHeight]} {
    error "$after does not share the footprint of $before"
  }
  $inst swapMaster $master
}
puts "ECO: [llength $swaps] threshold swaps applied"

# ----------------------------------------------------------------------------
# Hold delay cells in the database
# ----------------------------------------------------------------------------
if {[llength $hold_ends] > 0} {
  # Only the new cells move in legalization
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }

  global_route -start_incremental

  set changed_nets {}
  set index 0
  foreach hold $hold_ends {
    lassign $hold pin_name cell slack
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $pin_name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]

    # At the pin, which on an SRAM is far from the macro's origin. At a port
    # register this keeps the port's own buffer as the port's only load.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "eco_hold_$index"]
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block "eco_hold_net_$index"]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $iterm connect $new_net
    lappend changed_nets $net $new_net
    puts [format "ECO: eco_hold_%d (%s) ahead of %s (hold %.2f ps)" $index $cell $pin_name $slack]
    incr index
  }

  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_connect

  foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }
}
