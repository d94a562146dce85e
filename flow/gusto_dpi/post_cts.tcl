# ============================================================================
# post_cts.tcl
# Engine clock branches, tree delay, constraints, repair
# ============================================================================

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set root_master   BUFx12_ASAP7_75t_R
set engine_master BUFx12_ASAP7_75t_R
set delay_master  BUFx4_ASAP7_75t_R

# A buffer at x, y (um) between input_net and the load pins, which move to
# its own output net
proc add_buffer {master_name name x y input_net loads} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  return $output_net
}

proc location_of {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Latency in ps at each corner, midway between early and late
proc pin_latency {pin_name clock} {
  set pin [get_pins $pin_name]
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    error "$pin_name is not reached by $clock"
  }
  dict map {corner seconds} [dict get $found $clock] {sta::time_sta_ui $seconds}
}

proc register_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict map {corner seconds} $means {sta::time_sta_ui $seconds}
}

proc engine_latency {} {
  set sums {}
  foreach entry $::engine_clock_pins {
    dict for {corner value} [pin_latency [lindex $entry 0]/clk core_clk] {
      dict lappend sums $corner $value
    }
  }
  dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}
}

proc latency_line {label latencies} {
  set words {}
  dict for {corner value} $latencies {
    lappend words [format "%s %.1f" $corner $value]
  }
  puts [format "%-36s %s" $label [join $words "  "]]
}

# ----------------------------------------------------------------------------
# Root buffer
# ----------------------------------------------------------------------------
# The port's own driver is weak for a net that spans the band, so one strong
# buffer beside the port drives the register tree and the engine branches.
set clock_port [$block findBTerm core_clk]
set port_net   [$clock_port getNet]
set port_box   [$clock_port getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {[$port_box yMin] - 3000}]]

set port_loads [$port_net getITerms]
set root_net [add_buffer $root_master core_clk_root $port_x $port_y $port_net $port_loads]

# ----------------------------------------------------------------------------
# Engine branches
# ----------------------------------------------------------------------------
# Each engine clock pin gets one buffer on the root net, right above the pin.
# The engine's own tree then starts as early as the top's clock allows.
foreach entry $::engine_clock_pins {
  set engine [$block findInst [lindex $entry 0]]
  set pin [$engine findITerm clk]
  set pin_box [$pin getBBox]
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$pin_box yMax]] + 1.5}]
  add_buffer $engine_master [$engine getName]_clkbuf $x $y $root_net [list $pin]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------------
# The engine's Liberty view carries its own insertion delay in every arc, so
# the top registers must see their clock that much later than the engine
# pins. Buffers go in one at a time between the root and the register tree
# until the registers' mean latency at the slow corner reaches the target.
set insertion  $::env(GUSTO_ENGINE_INSERTION)
set engine     [engine_latency]
set registers  [register_latency core_clk]
set target     [expr {[dict get $engine slow] + [dict get $insertion slow]}]
latency_line "engine pins before delay (ps)"     $engine
latency_line "core_clk registers before delay"   $registers
puts [format "target for the core_clk registers  slow %.1f" $target]

set tree_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![string match *_clkbuf [[$iterm getInst] getName]]} {
    lappend tree_loads $iterm
  }
}
lassign [location_of [[lindex $tree_loads 0] getInst]] tree_x tree_y

set feed_net $root_net
set step     0.0
set stages   0
while {$target - [dict get $registers slow] > max($step / 2.0, 5.0)} {
  if {$stages >= 40} {
    error "the register tree is still [expr {$target - [dict get $registers slow]}] ps early after $stages delay buffers"
  }
  set name core_clk_delay_$stages
  set feed_net [add_buffer $delay_master $name [expr {$tree_x - 1.0 - 0.4 * $stages}] $tree_y \
    $feed_net $tree_loads]
  incr stages
  estimate_parasitics -placement
  set later [register_latency core_clk]
  set step [expr {[dict get $later slow] - [dict get $registers slow]}]
  set registers $later
}

# The last buffer stays only if it brings both corners closer to the engine
proc latency_error {engine registers} {
  set worst 0.0
  dict for {corner value} $registers {
    set wanted [expr {[dict get $engine $corner] + [dict get $::env(GUSTO_ENGINE_INSERTION) $corner]}]
    set worst [expr {max($worst, abs($value - $wanted))}]
  }
  return $worst
}

if {$stages > 0} {
  set engine [engine_latency]
  set with_last [latency_error $engine $registers]
  set last [$block findInst core_clk_delay_[expr {$stages - 1}]]
  set last_output [[$last findITerm Y] getNet]
  set last_input  [[$last findITerm A] getNet]
  foreach load $tree_loads {
    $load disconnect
    $load connect $last_input
  }
  odb::dbInst_destroy $last
  odb::dbNet_destroy $last_output
  estimate_parasitics -placement
  set without_last [register_latency core_clk]
  if {[latency_error $engine $without_last] < $with_last} {
    incr stages -1
    set registers $without_last
  } else {
    add_buffer $delay_master core_clk_delay_[expr {$stages - 1}] \
      [expr {$tree_x - 1.0 - 0.4 * ($stages - 1)}] $tree_y $last_input $tree_loads
    estimate_parasitics -placement
    set registers [register_latency core_clk]
  }
}

set engine [engine_latency]
puts "$stages delay buffers of $delay_master"
latency_line "engine pins (ps)"                $engine
latency_line "engine flops, engine pins + view" \
  [dict map {corner value} $engine {expr {$value + [dict get $insertion $corner]}}]
latency_line "core_clk registers"              $registers
latency_line "fabric_clk registers"            [register_latency fabric_clk]

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which is known
# only now, so the SDC is read again before timing repair.
read_sdc $::env(GUSTO_SDC)
repair_timing_helper -setup

# The port paths see the 5% derates on the whole delayed tree, so the inputs
# need hold delay. The RVT delay cells, barred with the other xp67 cells,
# are freed for hold repair alone to keep the buffer count down.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
