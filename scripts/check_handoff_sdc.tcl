# ============================================================================
# check_handoff_sdc.tcl
# Hand-off SDC read alone with its netlist
# ============================================================================

# Run by OpenSTA. CHECK_SDC names the constraints, CHECK_NETLIST and
# CHECK_DESIGN the level's netlist and module, and CHECK_LIBS the cell,
# macro and engine Liberty of the SDC's corner. Exits 1 on any fault.
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

proc finish {sdc} {
  global faults
  if {[llength $faults]} {
    puts "HANDOFF SDC CHECK FAIL: [llength $faults] faults in $sdc"
    exit 1
  }
  puts "HANDOFF SDC CHECK PASS: $sdc"
  exit 0
}

foreach name {CHECK_SDC CHECK_NETLIST CHECK_DESIGN CHECK_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fault "$name is not set"
  }
}
if {[llength $faults]} { finish "(no SDC)" }
set sdc $::env(CHECK_SDC)
foreach path [list $sdc $::env(CHECK_NETLIST) {*}$::env(CHECK_LIBS)] {
  if {![file isfile $path]} { fault "$path is missing" }
}
if {[llength $faults]} { finish $sdc }

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The kit's Liberty has timing groups on output pins (message 1212), which
# sign-off also leaves out
sta::suppress_msg_id 1212
foreach lib $::env(CHECK_LIBS) {
  if {[catch { read_liberty $lib } message]} { fault "$lib: $message" }
}
read_verilog $::env(CHECK_NETLIST)
if {[catch { link_design $::env(CHECK_DESIGN) } message] || ![sta::network_is_linked]} {
  fault "$::env(CHECK_NETLIST) does not link as $::env(CHECK_DESIGN): $message"
  finish $sdc
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A file that sources another file does not read alone, and on a chip
# without that file it stops at that line. Sourcing is refused here so that
# the fault shows on a machine that has the file too.
rename ::source ::check_source
proc ::source {args} {
  error "the SDC sources [lindex $args end], so it does not read alone"
}

sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set report [sta::redirect_string_end]
if {$failed} {
  fault "read_sdc stopped: $message"
}
foreach line [split $report \n] {
  if {[regexp {^(Warning|Error)} $line]} { fault $line }
}

# The chip times the level on its Liberty abstract, which has no inner pins
set handle [open $sdc]
set text [read $handle]
close $handle
foreach pattern {-reference_pin get_pins get_cells get_nets} {
  if {[string first $pattern $text] >= 0} {
    fault "the SDC uses $pattern, which names an object inside the level"
  }
}

# Every output keeps its delay and every register its clock. Inputs and
# endpoints are left out, because the reset inputs have only their bound
# and shift mode leaves the functional endpoints untimed.
sta::redirect_string_begin
check_setup -verbose -no_output_delay -no_clock -multiple_clock -generated_clocks
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  foreach line [lrange [split $report \n] 0 9] { fault "check_setup: $line" }
}

finish $sdc
