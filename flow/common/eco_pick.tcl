# ============================================================================
# eco_pick.tcl
# Routed timing of one mode and corner
# ============================================================================
#
# Run by eco.tcl in a session of its own for each mode and corner, as
# sign-off times them: one corner's Liberty, parasitics read ahead of the
# mode's SDC, clocks propagated. Extraction rewrites some wires of the
# database it reads, which then go missing from the GDS, so this session
# only writes what it finds, and the routed database is edited in the
# session that reads it untouched.

foreach library $::env(ECO_LIB_FILES) {
  read_liberty $library
}
# A level whose tree was trimmed after routing names its own database
if {[info exists ::env(ECO_ROUTED_ODB)]} {
  read_db $::env(ECO_ROUTED_ODB)
} else {
  read_db $::env(RESULTS_DIR)/5_2_route.odb
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The first session extracts, and every later one reads its file
set eco_spef $::env(ECO_SPEF)
if {![file exists $eco_spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_spef
}
read_spef $eco_spef

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(ECO_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

set scene "$::env(ECO_MODE) $::env(ECO_CORNER)"

# Swaps that earlier sessions chose
if {[file exists $::env(ECO_SWAPS)]} {
  set handle [open $::env(ECO_SWAPS)]
  while {[gets $handle line] >= 0} {
    lassign $line kind name before after
    replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$after] 0]
  }
  close $handle
}

puts [format "ECO %s: setup %.2f ps, hold %.2f ps" $scene \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set findings [open $::env(ECO_FINDINGS) w]

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# Each round swaps the RVT and LVT cells on the worst failing paths for their
# SLVT twins, which have the same footprint and pins. The resizer's own
# repair is not used here, since its swaps start an incremental global route
# that the routed database does not hold. A round that breaks hold at this
# corner is undone, and the swaps stop there. The other corners are judged
# with the swaps afterwards.
proc eco_faster {master} {
  foreach flavor {_ASAP7_75t_R _ASAP7_75t_L} {
    if {[string match *$flavor $master]} {
      set twin [string map [list $flavor _ASAP7_75t_SL] $master]
      set cells [get_lib_cells -quiet */$twin]
      if {[llength $cells] > 0} {
        return [lindex $cells 0]
      }
    }
  }
  return {}
}

if {$::env(ECO_STEP) eq "swap"} {
  set setup_margin $::env(ECO_SETUP_MARGIN)

  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }

  set hold_floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
  set swapped 0
  for {set round 1} {$round <= 20} {incr round} {
    set ends [sta::find_timing_paths -path_delay max -group_path_count 50 \
      -endpoint_path_count 1 -slack_max $setup_margin]
    if {[llength $ends] == 0} {
      break
    }
    # From each endpoint back to the launching flop, clock tree excluded. The
    # cells are gathered before any swap, which frees the path ends.
    set changes {}
    set seen [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] != 1} {
          break
        }
        set name [get_full_name $cell]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          set twin [eco_faster [get_property $cell ref_name]]
          if {$twin ne {}} {
            lappend changes [list $cell [get_property $cell ref_name] $twin]
          }
        }
        if {[dict exists $clock_pins [get_full_name $pin]]} {
          break
        }
      }
    }
    foreach change $changes {
      replace_cell [lindex $change 0] [lindex $change 2]
    }
    if {[llength $changes] == 0} {
      puts "ECO $scene round $round: no cell left to swap on [llength $ends] paths"
      break
    }
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$hold < $hold_floor} {
      foreach change $changes {
        lassign $change cell master
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
      puts [format "ECO %s round %d: hold fell to %.2f ps, round undone" $scene $round $hold]
      break
    }
    incr swapped [llength $changes]
    puts [format "ECO %s round %d: %d swaps on %d paths, setup %.2f ps" $scene $round \
      [llength $changes] [llength $ends] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }

  # A pin over its slew limit gets its driver's SLVT twin, because the routed
  # database takes no new buffer. A BUFx2 that drives both engines' inputs
  # across the die can pass the limit at SS once routed.
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set slew_changes {}
  foreach line [split $slew_report \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $pin] != 1} continue
    }
    set cell [get_cells -of_objects $pin]
    set twin [eco_faster [get_property $cell ref_name]]
    if {$twin eq {}} {
      puts "ECO $scene: slew over its limit at $pin_name, driven by [get_full_name $cell], which has no faster twin"
      continue
    }
    lappend slew_changes [list $cell [get_property $cell ref_name] $twin]
    replace_cell $cell $twin
    puts "ECO $scene: slew over its limit at $pin_name, [get_full_name $cell] to [get_name $twin]"
  }
  if {[llength $slew_changes] > 0 && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor} {
    foreach change $slew_changes {
      lassign $change cell master
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
    puts "ECO $scene: slew swaps undone, since they break hold"
  }

  foreach inst [[ord::get_db_block] getInsts] {
    set before [dict get $masters [$inst getName]]
    set after  [[$inst getMaster] getName]
    if {$before ne $after} {
      puts $findings [list swap [$inst getName] $before $after]
    }
  }
  puts [format "ECO %s: %d threshold swaps, setup %.2f ps" $scene $swapped \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# ----------------------------------------------------------------------------
# Slack at the endpoints
# ----------------------------------------------------------------------------
# Endpoints under the hold margin are listed, and so is every endpoint with
# less setup slack than the largest delay cell needs, so that eco.tcl can
# choose a cell from all modes and corners.
if {$::env(ECO_STEP) eq "judge"} {
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  puts $findings [list worst $::env(ECO_MODE) $::env(ECO_CORNER) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [regexp -all {\(VIOLATED\)} $slew_report]]

  # A delay cell goes ahead of a cell's pin, never on a port's own net
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    set pin [lindex [[$end path] pins] 0]
    set slack [sta::time_sta_ui [$end slack]]
    if {[$pin is_top_level_port]} {
      puts [format "ECO %s: hold at port %s (%.2f ps) left alone" $scene [get_full_name $pin] $slack]
      continue
    }
    puts $findings [list hold [get_full_name $pin] $slack]
  }

  foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_ROOM)] {
    puts $findings [list setup [get_full_name [lindex [[$end path] pins] 0]] \
      [sta::time_sta_ui [$end slack]]]
  }
}

close $findings
