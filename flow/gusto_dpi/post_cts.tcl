# ============================================================================
# post_cts.tcl
# Leaf split, engine branches, tree delay, repair
# ============================================================================

source /opt/signoff/sdc.tcl
source $::env(GUSTO_FLOW)/common/top_insertion.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set root_master   BUFx12_ASAP7_75t_R
set engine_master BUFx12_ASAP7_75t_R
set delay_master  BUFx4_ASAP7_75t_R
set trim_masters  {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R
                   BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# A missing insertion file stops the tree here, before any buffer is added
set ::engine_insertion [engine_insertion $::env(GUSTO_ENGINE_RESULT)]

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

# Worst clock pin slew at the slow corner (ps) and its pin
proc worst_clock_slew {} {
  set worst 0.0
  set worst_pin {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  list $worst $worst_pin
}

# ----------------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------------
# The tree builder's clusters along the 320 um band leave a few registers
# 70 to 90 um from their leaf buffer, and those clock pins saw up to 90 ps
# of slew at TT. Registers beyond the reach get a copy of their leaf buffer
# beside them, fed from the leaf buffer's own input, so that their depth in
# the tree stays the same.
set reach [expr {double($::env(GUSTO_LEAF_REACH))}]
estimate_parasitics -placement
lassign [worst_clock_slew] slew slew_pin
puts [format "Worst clock pin slew at SS before the leaf split: %.1f ps at %s" $slew $slew_pin]

set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lappend leaf_nets $net
}

set split_count 0
foreach net $leaf_nets {
  set leaf [[$net getFirstOutput] getInst]
  set leaf_input [[$leaf findITerm A] getNet]
  lassign [location_of $leaf] leaf_x leaf_y

  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [location_of [$iterm getInst]] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }

  # Far registers in groups around the first one left, each group within
  # the reach of its seed
  set group 0
  while {[llength $far] > 0} {
    lassign [lindex $far 0] seed seed_x seed_y
    set members {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend members $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest

    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set name [$leaf getName]_split_$group
    add_buffer [[$leaf getMaster] getName] $name $x $y $leaf_input [lmap entry $members {lindex $entry 0}]
    puts [format "  %s: %d registers at (%.1f, %.1f), %.1f um from %s" $name [llength $members] $x $y \
      [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] [$leaf getName]]
    incr group
    incr split_count
  }
}
estimate_parasitics -placement
lassign [worst_clock_slew] slew slew_pin
puts [format "%d leaf buffers added, worst clock pin slew at SS now %.1f ps at %s" $split_count $slew $slew_pin]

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
# Each engine clock pin gets a buffer right above it, and one split buffer
# on the root net drives those buffers over equal wires. Hung on the root
# net itself, engine 1 at its far end was clocked 54 ps after engine 0.
set engine_pins {}
set pin_top 0.0
foreach entry $::engine_clock_pins {
  set engine [$block findInst [lindex $entry 0]]
  set pin [$engine findITerm clk]
  set pin_box [$pin getBBox]
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  lappend engine_pins [list $x [$engine getName] $pin]
  set pin_top [expr {max($pin_top, [ord::dbu_to_microns [$pin_box yMax]])}]
}
set engine_pins [lsort -real -index 0 $engine_pins]
set west_x [lindex $engine_pins 0 0]
set east_x [lindex $engine_pins end 0]
set split_y [expr {$pin_top + 4.0}]

set split_net [add_buffer $engine_master core_clk_engine_split [expr {($west_x + $east_x) / 2.0}] $split_y \
  $root_net {}]
foreach entry $engine_pins {
  lassign $entry x name pin
  add_buffer $engine_master ${name}_clkbuf $x [expr {$pin_top + 1.5}] $split_net [list $pin]
}

# The split buffer slides along the band until the outer engines' pins are
# clocked together at the slow corner. Their difference falls as it moves
# east, so a bisection finds the place.
set split [$block findInst core_clk_engine_split]
set west_pin "[lindex $engine_pins 0 1]/clk"
set east_pin "[lindex $engine_pins end 1]/clk"
set low  $west_x
set high $east_x
for {set step 0} {$step < 12} {incr step} {
  set x [expr {($low + $high) / 2.0}]
  $split setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $split_y]
  estimate_parasitics -placement
  set apart [expr {[dict get [pin_latency $east_pin core_clk] slow] - [dict get [pin_latency $west_pin core_clk] slow]}]
  if {$apart > 0} {
    set low $x
  } else {
    set high $x
  }
}
puts [format "Engine split buffer at x %.2f um, %s to %s %.1f ps at SS" $x $west_pin $east_pin $apart]

# ----------------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------------
# The engine's Liberty view carries its own insertion delay in every arc, so
# the top registers must see their clock that much later than the engine
# pins. Buffers go in one at a time between the root and the register tree
# until the registers' mean latency at the slow corner reaches the target.
set insertion  $::engine_insertion
set engine     [engine_latency]
set registers  [register_latency core_clk]
set target     [expr {[dict get $engine slow] + [dict get $insertion slow]}]
latency_line "engine insertion from its views (ps)" $insertion
latency_line "engine pins before delay (ps)"        $engine
latency_line "core_clk registers before delay"      $registers
puts [format "target for the core_clk registers  slow %.1f" $target]

set tree_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "core_clk_engine_split"} {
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

# Largest distance over the corners between the registers' mean and the
# engine flops
proc latency_error {engine registers} {
  set worst 0.0
  dict for {corner value} $registers {
    set wanted [expr {[dict get $engine $corner] + [dict get $::engine_insertion $corner]}]
    set worst [expr {max($worst, abs($value - $wanted))}]
  }
  return $worst
}

# The registers' tree carries more wire than the engine's, so its delay
# scales less between the corners, and no number of stages meets both. The
# last stage is dropped or kept, and then the last one left is sized, to
# the smallest error over both corners. One BUFx4 stage is about 32 ps at
# SS and 16 ps at FF, and the sizes step by a few ps.
proc delay_stage_fits {stage masters} {
  set inst [[ord::get_db_block] findInst core_clk_delay_$stage]
  set fits {}
  foreach master_name $masters {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    set error [latency_error [engine_latency] [register_latency core_clk]]
    puts [format "  stage %d as %-20s error %.1f ps" $stage $master_name $error]
    lappend fits [list $error $master_name]
  }
  set best [lindex [lsort -real -index 0 $fits] 0]
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_parasitics -placement
  return $best
}

if {$stages > 0} {
  set with_last [latency_error [engine_latency] [register_latency core_clk]]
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
  set without_last [latency_error [engine_latency] [register_latency core_clk]]

  if {$without_last < $with_last} {
    incr stages -1
  } else {
    add_buffer $delay_master core_clk_delay_[expr {$stages - 1}] \
      [expr {$tree_x - 1.0 - 0.4 * ($stages - 1)}] $tree_y $last_input $tree_loads
    estimate_parasitics -placement
  }
  if {$stages > 0} {
    lassign [delay_stage_fits [expr {$stages - 1}] $trim_masters] error master_name
    puts [format "last delay stage %s, error %.1f ps" $master_name $error]
  }
}

set engine    [engine_latency]
set registers [register_latency core_clk]
puts "$stages delay buffers"
foreach entry $engine_pins {
  latency_line "[lindex $entry 1]/clk (ps)" [pin_latency [lindex $entry 1]/clk core_clk]
}
latency_line "engine flops, engine pins + view" \
  [dict map {corner value} $engine {expr {$value + [dict get $insertion $corner]}}]
latency_line "core_clk registers"              $registers
latency_line "fabric_clk registers"            [register_latency fabric_clk]

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# Spare flops in the band join the nearest leaf net of their clock. Past the
# reach, a flop gets a buffer of its own, fed from that leaf buffer's input.
# Those in the gap get a trunk buffer in the middle of their column and a
# buffer beside each flop, so that they are clocked within a few ps of each
# other. The trunk is fed from the point of the delay chain that puts them
# closest to the registers' mean.
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set leaves [$net getName] [list {*}[location_of [$driver getInst]] [$driver getInst]]
      break
    }
  }
}

set gap_flops {}
foreach entry $::spare_clock_pins {
  lassign $entry flop_name clock_net
  set flop [$block findInst $flop_name]
  lassign [location_of $flop] x y
  if {$y < $pin_top} {
    if {$clock_net ne "core_clk"} {
      error "spare flop $flop_name below the band is on $clock_net, not core_clk"
    }
    lappend gap_flops $flop
    continue
  }
  set nearest {}
  set nearest_distance Inf
  dict for {net_name location} $leaves {
    if {![string match *_$clock_net $net_name]} continue
    lassign $location leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $nearest_distance} {
      set nearest $net_name
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "spare flop $flop_name has no $clock_net leaf"
  }
  if {$nearest_distance <= $reach} {
    [$flop findITerm CLK] connect [$block findNet $nearest]
  } else {
    set leaf [lindex [dict get $leaves $nearest] 2]
    add_buffer $delay_master clkbuf_$flop_name $x [expr {$y + 0.5}] [[$leaf findITerm A] getNet] \
      [list [$flop findITerm CLK]]
  }
}

if {[llength $gap_flops] > 0} {
  set low Inf
  set high -Inf
  set sum_x 0.0
  foreach flop $gap_flops {
    lassign [location_of $flop] x y
    set low  [expr {min($low, $y)}]
    set high [expr {max($high, $y)}]
    set sum_x [expr {$sum_x + $x}]
  }
  set tap_net [add_buffer $delay_master clkbuf_spare_tap 0 0 $root_net {}]
  set trunk_net [add_buffer $engine_master clkbuf_spare_trunk [expr {$sum_x / [llength $gap_flops]}] \
    [expr {($low + $high) / 2.0}] $tap_net {}]
  foreach flop $gap_flops {
    lassign [location_of $flop] x y
    add_buffer $delay_master clkbuf_[$flop getName] $x [expr {$y + 0.5}] $trunk_net [list [$flop findITerm CLK]]
  }

  # The tap buffer sits beside the driver of the point that feeds it, so
  # that the trunk's long wire does not load the delay chain.
  proc move_spare_tap {feed} {
    set tap [[ord::get_db_block] findInst clkbuf_spare_tap]
    set input [$tap findITerm A]
    $input disconnect
    $input connect $feed
    lassign [location_of [[$feed getFirstOutput] getInst]] x y
    $tap setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y + 1.0}]]
    estimate_parasitics -placement
  }

  set feeds [list $root_net]
  for {set stage 0} {$stage < $stages} {incr stage} {
    lappend feeds [$block findNet core_clk_delay_${stage}_net]
  }
  set register_mean [dict get [register_latency core_clk] slow]
  set best {}
  foreach feed $feeds {
    move_spare_tap $feed
    set total 0.0
    foreach flop $gap_flops {
      set total [expr {$total + [dict get [pin_latency [$flop getName]/CLK core_clk] slow]}]
    }
    set off [expr {$total / [llength $gap_flops] - $register_mean}]
    if {$best eq {} || abs($off) < abs([lindex $best 0])} {
      set best [list $off $feed]
    }
  }
  move_spare_tap [lindex $best 1]
  puts [format "%d spare flops in the gap on a trunk from %s, %+.1f ps from the registers' mean at SS" \
    [llength $gap_flops] [[lindex $best 1] getName] [lindex $best 0]]
}
latency_line "core_clk registers with the spares" [register_latency core_clk]

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which is known
# only now, so the SDC is read again before timing repair.
# The spare flops' new leaf nets have no parasitics yet, and repair stopped
# on them (EST-0104) on the second outline.
read_sdc $::env(GUSTO_SDC)
estimate_parasitics -placement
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
foreach entry $engine_pins {
  latency_line "[lindex $entry 1]/clk after placement (ps)" [pin_latency [lindex $entry 1]/clk core_clk]
}
latency_line "core_clk registers after placement" [register_latency core_clk]
lassign [worst_clock_slew] slew slew_pin
puts [format "Worst clock pin slew at SS after placement: %.1f ps at %s" $slew $slew_pin]
