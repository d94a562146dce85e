# ============================================================================
# clock_trim.tcl
# Revision E top clock trim on the routed tree
# ============================================================================
#
# Sourced ahead of the routed ECO. In run 33 the top's core_clk flops spread
# over 71.9 ps at SS against the 50.0 ps bound of revision E. The event
# merge's leaves at the east edge stood about 55 ps after the leaves near
# the clock root, and two spare flops beyond a leaf's reach, each on a
# buffer of its own fed beside that leaf, 15 ps after the latest leaf.
#
# On extracted parasitics at the slow corner, the buffers above the latest
# flops are swapped to their SLVT twins until the flops spread over at most
# trim_spread ps (clock_arrivals.tcl), which keeps every wire. A single-flop
# buffer that still stands after the latest leaf is then fed one tree level
# higher where that brings it closer to the flops' mean, and only its input
# is routed again. Delay buffers ahead of the early leaves were tried first
# and stopped the router on a pin access (DRT-1231) in the dense register
# rows, so the tree is only made faster here.

set trim_dir $::env(OBJECTS_DIR)/clock_trim
file delete -force $trim_dir
file mkdir $trim_dir
source $::env(GUSTO_FLOW)/reve/clock_trim_util.tcl

set trim_spread 45.0
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Single-flop buffers and the points above them
# ----------------------------------------------------------------------------
proc trim_output_pin {inst} {
  string cat [$inst getName] / [[[trim_signal_pin $inst OUTPUT] getMTerm] getName]
}

set singles [dict create]
set upper_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![trim_buffer_like [[$driver getInst] getMaster]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1 || ![trim_is_flop [[lindex $sinks 0] getInst]]} continue
  set buffer [$driver getInst]
  set feed_net [[trim_signal_pin $buffer INPUT] getNet]
  set feed [$feed_net getFirstOutput]
  if {$feed eq "NULL" || ![trim_buffer_like [[$feed getInst] getMaster]]} continue
  set upper_net [[trim_signal_pin [$feed getInst] INPUT] getNet]
  set upper [$upper_net getFirstOutput]
  if {$upper eq "NULL"} continue
  dict set singles [$buffer getName] [list $upper_net [trim_output_pin [$feed getInst]] \
    [trim_output_pin [$upper getInst]]]
  lappend upper_pins [trim_output_pin [$feed getInst]] [trim_output_pin [$upper getInst]]
}

# ----------------------------------------------------------------------------
# Swaps and arrivals as routed
# ----------------------------------------------------------------------------
set findings [trim_arrivals $::env(RESULTS_DIR)/5_2_route.odb [lsort -unique $upper_pins] \
  [list TRIM_SWAP_SPREAD=$trim_spread TRIM_SWAP_CLOCK=core_clk TRIM_SWAP_SKIP=[dict keys $singles]]]

set leaf_arrivals [dict create]
set pin_arrival [dict create]
set swaps {}
set register_total 0.0
set register_count 0
set handle [open $findings]
while {[gets $handle line] >= 0} {
  lassign $line kind name clock arrival
  switch $kind {
    swap {
      lappend swaps [lrange $line 1 3]
    }
    port -
    register {
      if {$clock ne "core_clk"} continue
      set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
      if {![trim_is_flop [$iterm getInst]]} continue
      set register_total [expr {$register_total + $arrival}]
      incr register_count
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "no clock driver for $name"
      }
      dict lappend leaf_arrivals [[$driver getInst] getName] $arrival
    }
    pin {
      dict set pin_arrival $name $clock
    }
    default {
      error "unknown arrival line: $line"
    }
  }
}
close $handle
if {$register_count == 0} {
  error "no core_clk flops among the arrivals"
}
set register_mean [expr {$register_total / $register_count}]
set latest 0.0
set earliest Inf
dict for {leaf values} $leaf_arrivals {
  if {![dict exists $singles $leaf]} {
    set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$values])}]
    set latest   [expr {max($latest, [tcl::mathfunc::max {*}$values])}]
  }
}
puts [format "Clock trim: %d core_clk flops, mean %.1f ps; after %d swaps %.1f to %.1f ps at SS off the single-flop buffers" \
  $register_count $register_mean [llength $swaps] $earliest $latest]

# ----------------------------------------------------------------------------
# Late single-flop buffers
# ----------------------------------------------------------------------------
set raises {}
dict for {buffer entry} $singles {
  if {![dict exists $leaf_arrivals $buffer]} continue
  lassign $entry upper_net feed_pin upper_pin
  set arrival [lindex [dict get $leaf_arrivals $buffer] 0]
  if {$arrival <= $latest} continue
  set raised [expr {$arrival - [dict get $pin_arrival $feed_pin] + [dict get $pin_arrival $upper_pin]}]
  puts [format "  %s: %.1f ps, %.1f ps if fed from %s" $buffer $arrival $raised [$upper_net getName]]
  if {abs($raised - $register_mean) < abs($arrival - $register_mean)} {
    lappend raises [list $buffer $upper_net $raised]
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
foreach swap $swaps {
  lassign $swap name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "swap does not match the database at $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $after]
  puts "Clock trim: $name from $before to $after"
}

if {[llength $raises] > 0} {
  global_route -start_incremental
  set changed_nets {}
  foreach raise $raises {
    lassign $raise buffer_name upper_net raised
    set input [trim_signal_pin [$block findInst $buffer_name] INPUT]
    set old_net [$input getNet]
    $input disconnect
    $input connect $upper_net
    lappend changed_nets $old_net $upper_net
    puts [format "Clock trim: %s fed from %s (%.1f ps expected)" $buffer_name [$upper_net getName] $raised]
  }
  foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_clock_trim_drc.rpt -verbose 1
  if {![design_is_routed]} {
    error "clock trim left unrouted nets"
  }
}

# The ECO judges the trimmed tree
if {[llength $swaps] > 0 || [llength $raises] > 0} {
  write_db $trim_dir/5_2_trim.odb
  set ::env(ECO_ROUTED_ODB) $trim_dir/5_2_trim.odb
}
puts [format "Clock trim: %d threshold swaps, %d single-flop buffers fed higher" [llength $swaps] [llength $raises]]
