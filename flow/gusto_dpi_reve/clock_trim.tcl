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
# On extracted parasitics at the slow corner, a single-flop buffer that
# stands after the latest leaf is first fed one tree level higher where that
# brings it closer to the flops' mean, and the nets that it leaves and joins
# are routed again. Then, on the parasitics of that routing, the buffers
# above the latest flops are swapped to their SLVT twins until the flops
# spread over at most trim_spread ps (clock_arrivals.tcl), which keeps every
# wire. The swaps come last because the new route of a trunk net moved every
# leaf below it by 8 to 14 ps in the first trial. Delay buffers ahead of the
# early leaves were tried before and stopped the router on a pin access
# (DRT-1231) in the dense register rows, so the tree is only made faster.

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
# Arrivals as routed
# ----------------------------------------------------------------------------
# Flop arrivals of core_clk by the buffer that drives them, the named pins'
# arrivals and the swaps, from one findings file
proc trim_read {findings} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set pins [dict create]
  set swaps {}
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
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          error "no clock driver for $name"
        }
        dict lappend leaves [[$driver getInst] getName] $arrival
      }
      pin {
        dict set pins $name $clock
      }
      default {
        error "unknown arrival line: $line"
      }
    }
  }
  close $handle
  if {[dict size $leaves] == 0} {
    error "no core_clk flops in $findings"
  }
  return [list $leaves $pins $swaps]
}

proc trim_range {leaves skip} {
  set earliest Inf
  set latest 0.0
  set total 0.0
  set count 0
  dict for {leaf values} $leaves {
    foreach value $values {
      set total [expr {$total + $value}]
      incr count
    }
    if {[dict exists $skip $leaf]} continue
    set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$values])}]
    set latest   [expr {max($latest, [tcl::mathfunc::max {*}$values])}]
  }
  list $earliest $latest [expr {$total / $count}] $count
}

lassign [trim_read [trim_arrivals $::env(RESULTS_DIR)/5_2_route.odb [lsort -unique $upper_pins] {} routed]] \
  leaf_arrivals pin_arrival
lassign [trim_range $leaf_arrivals $singles] earliest latest register_mean register_count
puts [format "Clock trim: %d core_clk flops, mean %.1f ps, %.1f to %.1f ps at SS off the single-flop buffers" \
  $register_count $register_mean $earliest $latest]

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

set trimmed_odb $::env(RESULTS_DIR)/5_2_route.odb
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
  set trimmed_odb $trim_dir/5_2_raised.odb
  write_db $trimmed_odb
}

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
lassign [trim_read [trim_arrivals $trimmed_odb {} \
  [list TRIM_SWAP_SPREAD=$trim_spread TRIM_SWAP_CLOCK=core_clk] swapped]] \
  leaf_arrivals pin_arrival swaps
lassign [trim_range $leaf_arrivals {}] earliest latest register_mean register_count
foreach swap $swaps {
  lassign $swap name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    error "swap does not match the database at $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $after]
  puts "Clock trim: $name from $before to $after"
}
puts [format "Clock trim: %d core_clk flops %.1f to %.1f ps at SS after %d threshold swaps" \
  $register_count $earliest $latest [llength $swaps]]

# The ECO judges the trimmed tree
if {[llength $swaps] > 0 || [llength $raises] > 0} {
  write_db $trim_dir/5_2_trim.odb
  set ::env(ECO_ROUTED_ODB) $trim_dir/5_2_trim.odb
}
puts [format "Clock trim: %d single-flop buffers fed higher, %d threshold swaps" [llength $raises] [llength $swaps]]
