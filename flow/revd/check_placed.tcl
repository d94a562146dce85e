# ============================================================================
# check_placed.tcl
# Revision D constraint, macro and supply checks after placement
# ============================================================================

set stage   [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place_gp"}]
set odb     [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/$stage.odb"}]
set faults  {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each object query of the SDC is wrapped, so that one that finds nothing
# fails here unless the SDC asked for it with -quiet.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::check_original_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(GUSTO_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::check_original_$command $command
}
foreach query $::empty_queries {
  fault "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set handle [open $report]
set text [read $handle]
close $handle
if {[string trim $text] ne ""} {
  fault "check_setup reports problems, see $report"
  puts $text
}


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fault "macro $name is [$inst getOrient], only R0 and MY are legal"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      fault "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# Supply pins are looked up once for each master
set supply_pins [dict create]
set unconnected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_pins $master_name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend pins [$mterm getName] [$mterm getSigType]
      }
    }
    dict set supply_pins $master_name $pins
  }
  foreach {pin type} [dict get $supply_pins $master_name] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fault "supply pin [$inst getName]/$pin is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fault "[expr {$unconnected - 10}] more supply pins are not connected"
}
# Cells are not on their rows until detailed placement, so the grid is
# checked on a legalized copy held in memory only.
if {![string match 3_place* $stage]} {
  detailed_placement
}
# CHECK_POWER_GRID=0 leaves out this slowest step, for planted faults elsewhere
if {![info exists ::env(CHECK_POWER_GRID)] || $::env(CHECK_POWER_GRID)} {
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      fault "power grid of $net_name: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
  puts "CHECK FAIL: [llength $faults] problems in $odb"
  exit 1
}
puts "CHECK PASS: $odb"
