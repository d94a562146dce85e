# ============================================================================
# forecast.tcl
# Routed levels timed at a new core period
# ============================================================================

# Run by OpenSTA. FORECAST_LEVEL is engine or flat, FORECAST_CORNER SS or
# FF, FORECAST_SDC the functional SDC at the new period, FORECAST_OUT the
# report. The engine is read from ENGINE_NETLIST and ENGINE_SPEF, and in
# flat timing the top from TOP_NETLIST and TOP_SPEF with both engines
# annotated from the engine's SPEF.
set level  $::env(FORECAST_LEVEL)
set corner $::env(FORECAST_CORNER)
set sdc    $::env(FORECAST_SDC)
set out    [open $::env(FORECAST_OUT) w]
set side   [expr {$corner eq "SS" ? "max" : "min"}]
set check  [expr {$corner eq "SS" ? "setup" : "hold"}]

proc require_file {path} {
  if {![file readable $path]} {
    puts "FORECAST FAIL: cannot read $path"
    exit 1
  }
}

# With FORECAST_ODB, openroad reads that level's database instead, with
# wire parasitics estimated from placement or from global routes
# (FORECAST_PARASITICS placement or global_routing).
set odb [expr {[info exists ::env(FORECAST_ODB)] ? $::env(FORECAST_ODB) : ""}]
if {$odb ne ""} {
  set files [list $sdc $odb]
} else {
  set files [list $sdc $::env(ENGINE_NETLIST) $::env(ENGINE_SPEF)]
  if {$level eq "flat"} {
    lappend files $::env(TOP_NETLIST) $::env(TOP_SPEF)
  }
}
foreach path $files { require_file $path }

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# The top alone also needs the engine's view of the corner
if {[info exists ::env(FORECAST_ENGINE_LIB)]} {
  require_file $::env(FORECAST_ENGINE_LIB)
  read_liberty $::env(FORECAST_ENGINE_LIB)
}
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$odb ne ""} {
  read_db $odb
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -$::env(FORECAST_PARASITICS)
  set engines [dict get {flat {u_engine0 u_engine1} engine {{}} top {}} $level]
} elseif {$level eq "flat"} {
  read_verilog $::env(ENGINE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design gusto_dpi
  read_spef $::env(TOP_SPEF)
  set engines {u_engine0 u_engine1}
  foreach engine $engines {
    read_spef -path $engine $::env(ENGINE_SPEF)
  }
} else {
  read_verilog $::env(ENGINE_NETLIST)
  link_design gusto_engine
  read_spef $::env(ENGINE_SPEF)
  set engines {{}}
}

# A placed database has no tree yet, so its clocks stay ideal
set ::clock_tree_built [expr {![info exists ::env(FORECAST_IDEAL)] || !$::env(FORECAST_IDEAL)}]
source $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
# A register is named after its RTL signal, so its unit is the first two
# levels of that name. Registers that synthesis left unnamed are known by
# the net on their output.
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
  }
  set cell [get_full_name [$pin instance]]
  set instance $cell
  set prefix {}
  if {[regexp {^(u_engine\d)/(.*)$} $instance -> prefix instance]} {
    set prefix "$prefix/"
  }
  if {![string match *.* $instance]} {
    foreach name {QN Q} {
      set output [get_pins -quiet $cell/$name]
      if {$output ne ""} {
        set net [get_nets -quiet -of_objects $output]
        if {$net ne ""} { set instance [get_full_name $net] }
        break
      }
    }
    regsub {^u_engine\d/} $instance {} instance
  }
  set parts [split $instance .]
  if {[llength $parts] < 2} { return "${prefix}(top level)" }
  if {[string match u_* [lindex $parts 1]] && [llength $parts] > 2} {
    return "$prefix[lindex $parts 0].[lindex $parts 1]"
  }
  return "$prefix[lindex $parts 0]"
}

proc ps {value} { format %.1f $value }

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts $out "Forecast of $level at corner $corner, $check"
puts $out "SDC $sdc"
puts $out ""
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
set count [sta::endpoint_violation_count $side]
puts $out [format "worst %s slack %8.1f ps, total %10.1f ps, %d endpoints below 0" \
  $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
puts $out ""

# ----------------------------------------------------------------------------
# Failing endpoints by start and end unit
# ----------------------------------------------------------------------------
set paths [find_timing_paths -path_delay $side -group_path_count 200000 \
  -endpoint_path_count 1 -slack_max 0]
set classes [dict create]
set class_paths [dict create]
foreach path $paths {
  set key [list [unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]]]
  set slack [get_property $path slack]
  if {[dict exists $classes $key]} {
    lassign [dict get $classes $key] number least
    dict set classes $key [list [incr number] [expr {min($least, $slack)}]]
  } else {
    dict set classes $key [list 1 $slack]
    dict set class_paths $key [list [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
set rows {}
dict for {key value} $classes {
  lappend rows [concat $key $value]
}
puts $out "Failing endpoints by class, [llength $paths] in all"
puts $out [format "%-40s %-40s %6s %9s" Start End Count "Worst ps"]
foreach row [lsort -real -index 3 $rows] {
  lassign $row start end number least
  puts $out [format "%-40s %-40s %6d %9s" $start $end $number [ps $least]]
}
puts $out ""

# ----------------------------------------------------------------------------
# Named classes
# ----------------------------------------------------------------------------
# FORECAST_CLASSES names a file of classes, one "start end" pair of unit
# prefixes a line ("port NAME" for a port), whose worst slack is reported
# whether or not it fails, so that two runs can be compared class by class.
# "pin NAME" names a pin that the class passes through, such as an engine
# output under the engine's timing view.
proc class_objects {unit} {
  if {[string match "port *" $unit]} {
    return [get_ports [lindex $unit 1]]
  }
  if {[string match "pin *" $unit]} {
    return [get_pins [lindex $unit 1]]
  }
  set found {}
  foreach cell $::class_cells {
    if {[string match "$unit.*" [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}

if {[info exists ::env(FORECAST_CLASSES)] && $::env(FORECAST_CLASSES) ne ""} {
  set class_cells [concat [all_registers -cells] [get_cells -quiet -hierarchical *u_macro] \
    [get_cells -quiet -hierarchical *u_icg]]
  set file [open $::env(FORECAST_CLASSES)]
  puts $out "Named classes"
  puts $out [format "%-40s %-40s %9s" Start End "Worst ps"]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lassign [split $line |] start end
    set start [string trim $start]
    set end [string trim $end]
    set from [class_objects $start]
    set to [class_objects $end]
    set slack "none"
    if {[llength $from] && [llength $to]} {
      set start_option [expr {[string match "pin *" $start] ? "-through" : "-from"}]
      set found [find_timing_paths -path_delay $side -group_path_count 1 $start_option $from -to $to]
      if {[llength $found]} { set slack [ps [get_property [lindex $found 0] slack]] }
    }
    puts $out [format "%-40s %-40s %9s" $start $end $slack]
  }
  close $file
  puts $out ""
}

# ----------------------------------------------------------------------------
# Loops of the specification
# ----------------------------------------------------------------------------
proc worst_to {args} {
  set found [find_timing_paths -path_delay $::side -group_path_count 1 {*}$args]
  if {![llength $found]} { return "no path" }
  set path [lindex $found 0]
  return [format "%8s ps  %s -> %s" [ps [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The top alone, with the engines under their views, has no loop or engine port to time
set registers [all_registers -cells]
puts $out "Loops"
foreach engine $engines {
  set at [expr {$engine eq "" ? "" : "$engine/"}]
  set window_flops {}
  foreach cell $registers {
    if {[string match "${at}u_inflate.u_bit_window.*" [get_full_name $cell]]} { lappend window_flops $cell }
  }
  puts $out [format "%-36s %s" "${at}decoder bit-window advance" \
    [worst_to -from $window_flops -to $window_flops]]
  puts $out [format "%-36s %s" "${at}skip decision to bank address" \
    [worst_to -to [get_pins "${at}u_scan.u_history.u_bank*/addr_in*"]]]
  puts $out [format "%-36s %s" "${at}automaton step to table address" \
    [worst_to -to [get_pins "${at}u_scan.u_matcher.u_table.u_macro/addr_in*"]]]
  puts $out [format "%-36s %s" "${at}automaton step from table output" \
    [worst_to -from [get_cells "${at}u_scan.u_matcher.u_table.u_macro"]]]
}
puts $out ""

# ----------------------------------------------------------------------------
# Mean register clock arrival
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of a level's registers, so the
# mean is given for each engine and for the top's own registers.
puts $out "Mean register clock arrival (ps)"
set sums [dict create]
set latencies [expr {$::clock_tree_built ? [::clock_arrival::latencies] : {core_clk {}}}]
dict for {pin corners} [dict get $latencies core_clk] {
  set group [expr {[regexp {^(u_engine\d)/} [get_full_name $pin] -> engine] ? $engine : "level"}]
  dict for {name seconds} $corners {
    dict lappend sums $group [sta::time_sta_ui $seconds]
  }
}
dict for {group values} $sums {
  puts $out [format "%-12s %8.1f over %d registers" $group \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}
puts $out ""

# ----------------------------------------------------------------------------
# Engine ports
# ----------------------------------------------------------------------------
# For each engine port the worst path through it. At the engine level the
# port's budget sets the other end, in flat timing the top's logic does.
# Arrival is at the engine pin, relative to the ideal clock edge.
puts $out "Engine ports"
puts $out [format "%-24s %-5s %9s %9s %9s" Port Dir "Slack" "At pin" "Required"]
foreach engine [expr {$level eq "top" ? {u_engine0 u_engine1} : $engines}] {
  set at [expr {$engine eq "" ? "" : "$engine/"}]
  if {$engine eq ""} {
    set objects [concat [all_inputs -no_clocks] [all_outputs]]
  } else {
    set objects [get_pins $engine/*]
  }
  set buses [dict create]
  foreach object $objects {
    set name [get_full_name $object]
    set bus [regsub {\[\d+\]$} $name {}]
    if {[regexp {(^|/)(clk|scan_in|scan_out|scan_en|test_mode|rst_n)$} $bus]} continue
    dict lappend buses $bus $object
  }
  foreach bus [lsort [dict keys $buses]] {
    set found [find_timing_paths -path_delay $side -group_path_count 1 \
      -through [dict get $buses $bus]]
    if {![llength $found]} {
      puts $out [format "%-24s no timed path" $bus]
      continue
    }
    set path [lindex $found 0]
    set points [get_property $path points]
    set required [expr {[get_property [lindex $points end] arrival] + [get_property $path slack]}]
    set direction [expr {[get_property [lindex [dict get $buses $bus] 0] direction] eq "input" ? "in" : "out"}]

    # The boundary is the last point outside the engine for an input and
    # the last point inside it for an output, so wire across the edge counts
    # to the top. In the engine alone the port itself is that point.
    set at_pin "-"
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      if {$engine eq ""} {
        set inside [expr {[regsub {\[\d+\]$} $name {}] eq $bus}]
      } else {
        set inside [expr {[string match $engine/* $name] == ($direction eq "out")}]
      }
      if {$inside} { set at_pin [ps [get_property $point arrival]] }
    }
    puts $out [format "%-24s %-5s %9s %9s %9s" $bus $direction [ps [get_property $path slack]] \
      $at_pin [ps $required]]
  }
}
puts $out ""

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# The worst path of each failing class, the first engine's only in flat timing
sta::redirect_string_begin
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1
dict for {key ends} $class_paths {
  if {[string match u_engine1/* [lindex $key 0]] || [string match u_engine1/* [lindex $key 1]]} continue
  puts "Class [lindex $key 0] to [lindex $key 1]"
  set objects {}
  foreach name $ends {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports $name] }
    lappend objects $object
  }
  report_checks -path_delay $side -from [lindex $objects 0] -to [lindex $objects 1] \
    -format full -fields {slew fanout} -digits 1
}
puts $out [sta::redirect_string_end]
close $out
puts "FORECAST DONE $level $corner"
