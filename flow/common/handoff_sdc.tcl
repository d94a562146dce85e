# ============================================================================
# handoff_sdc.tcl
# Hand-off constraints of one mode and corner
# ============================================================================

# Run by ORFS's run target with CORNER set to the corner's libraries, after
# handoff_views.tcl has written the corner's SPEF. The session is loaded as
# sign-off loads it, so that the reference pins and their arrivals are the
# ones sign-off times the ports against.
source $::env(SCRIPTS_DIR)/util.tcl

set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
set name    $::env(DESIGN_NAME)
set spef    $out_dir/${name}_$corner.spef
foreach path [list $::env(HANDOFF_SDC) $spef] {
  if {![file isfile $path]} {
    utl::error FLW 986 "$path is missing, so the $mode constraints at $corner can't be written"
  }
}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
suppress_message STA 1212
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $spef

# ----------------------------------------------------------------------------
# Flow constraints
# ----------------------------------------------------------------------------
# The mode's SDC asks for the mean arrival once the tree is built. The SPEF
# is read again afterwards because the timer keeps the reduced net models
# from before the SDC's loads.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

set means {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
  }
}

# ----------------------------------------------------------------------------
# Reference pin arrivals
# ----------------------------------------------------------------------------
# OpenSTA starts an input's paths, and ends an output's, at the rising
# arrival of the reference pin that comes from the clock's rising edge. It
# takes the late arrival in setup checks and the early one in hold checks,
# for outputs too, where the capture clock is otherwise early in setup.
proc reference_arrival {pin_name clock side} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 985 "reference pin $pin_name is not in the layout"
  }
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock } [$path tag] -> name] && $name eq $clock} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  if {![llength $times]} {
    utl::error FLW 987 "$pin_name has no $side arrival from the rising edge of $clock"
  }
  set edge [[sta::find_clock $clock] time rise]
  return [sta::time_sta_ui [expr {[tcl::mathfunc::$side {*}$times] - $edge}]]
}

sta::find_timing_cmd 1

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------
# OpenSTA writes each port delay with the reference pin that the SDC chose.
# The pin is dropped and the delay moved by that pin's arrival, later for
# an input and earlier for an output, so that the budget counts from the
# ideal edge at the clock port. A delay written for both sides is split,
# because the two sides move by different arrivals.
set written $::env(OBJECTS_DIR)/handoff_${mode}_$corner.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set lines [split [read $handle] \n]
close $handle
file delete $written

set commands {}
set command ""
foreach line $lines {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command \n
    continue
  }
  lappend commands $command
  set command ""
}

set references {}
set output {}
set resolved 0
foreach command $commands {
  if {[regexp {^# Created by write_sdc} $command]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $command \
         -> verb direction delay options pin_name rest]} {
    if {![regexp {^(-clock \[get_clocks \{([^\}]+)\}\])(.*)$} $options -> clock_option clock tail]
        || [string match *-clock_fall* $options]} {
      utl::error FLW 984 "no rising clock for the reference pin of: $command"
    }
    set sides [regexp -all -inline -- {-(?:max|min)\M} $options]
    set split [expr {[llength $sides] == 0}]
    if {$split} { set sides {-max -min} }
    foreach side $sides {
      set side [string range $side 1 end]
      if {![dict exists $references $clock $pin_name $side]} {
        dict set references $clock $pin_name $side [reference_arrival $pin_name $clock $side]
      }
      set shift [dict get $references $clock $pin_name $side]
      if {$direction eq "output"} { set shift [expr {-$shift}] }
      if {$split} { set options "$clock_option -$side$tail" }
      lappend output [format "%s %.4f %s%s" $verb [expr {$delay + $shift}] $options $rest]
      incr resolved
    }
    continue
  }
  if {[regexp {get_pins|reference_pin} $command]} {
    utl::error FLW 988 "the $mode constraints still name an inner pin: $command"
  }
  lappend output $command
}
while {[llength $output] && [lindex $output 0] in [list "" [string repeat # 79]]} {
  set output [lrange $output 1 end]
}

set rule [string repeat = 76]
set mode_text [dict get {func functional shift "scan shift"} $mode]
set header [list "# $rule" "# ${mode}_$corner.sdc" \
                 "# $name $mode_text constraints at [string toupper $corner]" "# $rule" ""]
lappend header "# Port delays count from the ideal edge at the clock port. A -max delay"
lappend header "# includes the late clock arrival at the reference register pin that"
lappend header "# sign-off timed the port against, a -min delay the early one. The mean"
lappend header "# register clock arrival of the layout at this corner is for comparison."
lappend header [format "#   %-12s %9s %9s %9s  %s" clock "late ps" "early ps" "mean ps" "reference pin"]
dict for {clock mean} $means {
  if {![dict exists $references $clock]} {
    lappend header [format "#   %-12s %9s %9s %9.2f  %s" $clock - - $mean -]
    continue
  }
  dict for {pin_name sides} [dict get $references $clock] {
    set late  [expr {[dict exists $sides max] ? [format %.2f [dict get $sides max]] : "-"}]
    set early [expr {[dict exists $sides min] ? [format %.2f [dict get $sides min]] : "-"}]
    lappend header [format "#   %-12s %9s %9s %9.2f  %s" $clock $late $early $mean $pin_name]
  }
}
lappend header ""

set path $out_dir/${mode}_$corner.sdc
set handle [open $path w]
puts $handle [join [concat $header $output] \n]
close $handle
utl::info FLW 989 "$resolved port delays of $mode at $corner resolved into $path"
