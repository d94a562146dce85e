# ============================================================================
# clock_arrivals.tcl
# Routed clock arrivals at the slow corner
# ============================================================================
#
# Run by clock_trim.tcl in a session of its own, since extraction rewrites
# wires of the database that it reads.

foreach library $::env(TRIM_LIB_FILES) {
  read_liberty $library
}
read_db $::env(TRIM_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TRIM_SPEF)
read_spef $::env(TRIM_SPEF)

set ::clock_tree_built 1
source $::env(TRIM_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::worst_slack_cmd max

set findings [open $::env(TRIM_FINDINGS) w]

# ----------------------------------------------------------------------------
# Threshold swaps on the tree
# ----------------------------------------------------------------------------
# With TRIM_SWAP_SPREAD set, the buffers above the latest flop of
# TRIM_SWAP_CLOCK are swapped to their SLVT twins, nearest the flop first,
# until the flops spread over at most that many ps. A swap keeps the
# footprint and pins, so the routed wires stay. A swap that does not narrow
# the spread is undone.
proc trim_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    return {}
  }
  return [get_cells -of_objects $driver]
}

proc trim_slvt_twin {cell} {
  set master [get_property $cell ref_name]
  foreach flavor {_ASAP7_75t_R _ASAP7_75t_L} {
    if {[string match *$flavor $master]} {
      set twin [get_lib_cells -quiet */[string map [list $flavor _ASAP7_75t_SL] $master]]
      if {[llength $twin] > 0} {
        return [lindex $twin 0]
      }
    }
  }
  return {}
}

proc trim_flop_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match *DF* [get_property $cell ref_name]]} continue
    if {[get_property [get_property $pin clocks] full_name] ne $clock} continue
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
  return [lsort -real -index 0 $arrivals]
}

proc trim_spread {arrivals} {
  expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}
}

if {[info exists ::env(TRIM_SWAP_SPREAD)]} {
  set clock $::env(TRIM_SWAP_CLOCK)
  set rejected [dict create]
  set arrivals [trim_flop_arrivals $clock]
  puts [format "Swap start: %s flops %.1f to %.1f ps" $clock [lindex $arrivals 0 0] [lindex $arrivals end 0]]
  for {set round 1} {$round <= 60} {incr round} {
    set spread [trim_spread $arrivals]
    if {$spread <= $::env(TRIM_SWAP_SPREAD)} break

    # Buffers above the latest flop, nearest first
    set candidates {}
    set cell [trim_driver [lindex $arrivals end 1]]
    while {$cell ne {} && [llength [get_pins -quiet -of_objects $cell -filter "direction==input"]] == 1} {
      lappend candidates $cell
      set cell [trim_driver [get_pins -of_objects $cell -filter "direction==input"]]
    }
    set swapped 0
    foreach cell $candidates {
      set name [get_full_name $cell]
      if {[dict exists $rejected $name]} continue
      set twin [trim_slvt_twin $cell]
      if {$twin eq {}} continue
      set before [get_property $cell ref_name]
      replace_cell $cell $twin
      set trial [trim_flop_arrivals $clock]
      if {[trim_spread $trial] < $spread - 0.1} {
        puts $findings [list swap $name $before [get_property $twin name]]
        puts [format "Swap %d: %s to %s, spread %.1f ps" $round $name [get_property $twin name] [trim_spread $trial]]
        set arrivals $trial
        set swapped 1
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$before] 0]
      dict set rejected $name 1
    }
    if {!$swapped} {
      puts "Swap $round: no buffer above the latest flop narrows the spread"
      break
    }
  }
  puts [format "Swap end: %s flops %.1f to %.1f ps" $clock [lindex $arrivals 0 0] [lindex $arrivals end 0]]
}

# Registers, with those on port paths marked as sign-off counts them
set port_registers [dict create]
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set kind [expr {[dict exists $port_registers [get_full_name $cell]] ? "port" : "register"}]
  puts $findings [list $kind [get_full_name $pin] [get_property $clocks full_name] \
    [get_property $pin arrival_max_rise]]
}

# Pins that the trim asks for
foreach name $::env(TRIM_PINS) {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  puts $findings [list pin $name [get_property $pin arrival_max_rise]]
}
close $findings
