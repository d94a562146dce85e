# ============================================================================
# clock_figures.tcl
# Clock latency, skew, slack and hold cells
# ============================================================================

# With several corners loaded, late arrivals are the slowest corner's and
# early ones the fastest corner's.
proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  format "%4d  %7.1f  %7.1f  %7.1f" [llength $sorted] [lindex $sorted 0] \
    [expr {$total / [llength $sorted]}] [lindex $sorted end]
}

# ----------------------------------------------------------------------------
# Latency at the clock pins
# ----------------------------------------------------------------------------
report_wns
set flop_late  {}
set flop_early {}
set sram_lines {}
foreach pin [all_registers -clock_pins] {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sram_lines [format "%-44s %7.1f  %7.1f" [get_full_name $pin] $early $late]
  } else {
    lappend flop_late $late
    lappend flop_early $early
  }
}

puts "\nClock latency (ps), corners: [sta::scenes]"
puts [format "%-44s %4s  %7s  %7s  %7s" "Sinks" "N" "Min" "Mean" "Max"]
puts [format "%-44s %s" "Flops, late"  [summary $flop_late]]
puts [format "%-44s %s" "Flops, early" [summary $flop_early]]
puts [format "%-44s %7s  %7s" "SRAM clock pin" "Early" "Late"]
foreach line $sram_lines {
  puts $line
}

# ----------------------------------------------------------------------------
# Skew and slack
# ----------------------------------------------------------------------------
foreach name [sta::scenes] {
  puts "\nCorner $name"
  report_clock_skew -setup -scenes $name -digits 1
  report_clock_skew -hold -scenes $name -digits 1
}
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set hold_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr hold_cells [[$inst getMaster] getName]
  }
}
puts "\nHold cells: $hold_cells"

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
