# ============================================================================
# report_placed.tcl
# Placed timing repair and report at the slow corner
# ============================================================================

proc report_placed_summary {label} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area  0.0
  set macro_area 0.0
  set cell_count 0
  set slvt_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if {[string match *_SL [$master getName]]} { incr slvt_count }
    }
  }
  puts "== placed $label"
  puts "placed cells      [format %8d $cell_count]"
  puts "cell area um2     [format %10.1f $cell_area]"
  puts "macro area um2    [format %10.1f $macro_area]"
  puts "utilization pct   [format %8.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
  puts "slvt share pct    [format %8.1f [expr {100.0 * $slvt_count / max($cell_count, 1)}]]"
  puts "setup wns ps      [format %8.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts "setup tns ps      [format %8.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_placed_summary "before repair"

repair_timing -setup -skip_last_gasp -repair_tns 20 -verbose
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
report_placed_summary "after repair"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1

# ----------------------------------------------------------------------------
# One-cycle loops of the engine
# ----------------------------------------------------------------------------
if {[get_cells -quiet u_scan.u_matcher.u_table.u_macro] ne ""} {
  puts "== loop: bit-window advance"
  report_checks -path_delay max -fields {fanout} -digits 1 \
    -from [get_cells u_inflate.u_bit_window.window*] -to [get_cells u_inflate.u_bit_window.window*]
  puts "== loop: skip decision to history bank 0"
  report_checks -path_delay max -fields {fanout} -digits 1 -to [get_pins u_scan.u_history.u_bank0.u_macro/addr_in*]
  puts "== loop: skip decision to history bank 1"
  report_checks -path_delay max -fields {fanout} -digits 1 -to [get_pins u_scan.u_history.u_bank1.u_macro/addr_in*]
  puts "== loop: automaton step"
  report_checks -path_delay max -fields {fanout} -digits 1 \
    -through [get_pins u_scan.u_matcher.u_table.u_macro/rd_out*] -to [get_pins u_scan.u_matcher.u_table.u_macro/addr_in*]
}
