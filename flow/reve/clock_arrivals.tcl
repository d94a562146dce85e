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
