# ============================================================================
# clock_trim.tcl
# Revision E top clock trim on the routed tree
# ============================================================================
#
# Sourced ahead of the routed ECO. In run 33 the top's core_clk registers
# spread over 71.9 ps at SS against the 50.0 ps bound of revision E. The
# tree builder's leaves near the clock root were about 55 ps ahead of the
# event merge's leaves at the east edge, and two spare flops beyond a leaf's
# reach, each on a buffer of its own fed beside that leaf, stood 15 ps after
# the latest leaf. On extracted parasitics at the slow corner, such a
# single-flop buffer that stands after the latest leaf is fed one tree level
# higher where that brings it closer to the registers' mean, and then every
# leaf more than trim_window ps ahead of the latest register gets BUFx2
# cells in series ahead of it.

set trim_dir $::env(OBJECTS_DIR)/clock_trim
file delete -force $trim_dir
file mkdir $trim_dir
source $::env(GUSTO_FLOW)/reve/clock_trim_util.tcl

set trim_window 40.0
set trim_step   25.0
set trim_most   3
set trim_master BUFx2_ASAP7_75t_R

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
  dict set singles [$buffer getName] [list $feed_net $upper_net [trim_output_pin [$feed getInst]] \
    [trim_output_pin [$upper getInst]]]
  lappend upper_pins [trim_output_pin [$feed getInst]] [trim_output_pin [$upper getInst]]
}

# ----------------------------------------------------------------------------
# Arrivals as routed
# ----------------------------------------------------------------------------
set findings [trim_arrivals $::env(RESULTS_DIR)/5_2_route.odb [lsort -unique $upper_pins]]

set leaf_arrivals [dict create]
set pin_arrival [dict create]
set register_total 0.0
set register_count 0
set handle [open $findings]
while {[gets $handle line] >= 0} {
  lassign $line kind name clock arrival
  switch $kind {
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
  error "no core_clk registers among the arrivals"
}
set register_mean [expr {$register_total / $register_count}]
set latest 0.0
set earliest Inf
dict for {leaf values} $leaf_arrivals {
  set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$values])}]
  if {![dict exists $singles $leaf]} {
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$values])}]
  }
}
puts [format "Clock trim: %d core_clk flops on %d leaves, %.1f to %.1f ps at SS off the single-flop buffers" \
  $register_count [dict size $leaf_arrivals] $earliest $latest]

# ----------------------------------------------------------------------------
# Late single-flop buffers
# ----------------------------------------------------------------------------
set raises {}
dict for {buffer entry} $singles {
  if {![dict exists $leaf_arrivals $buffer]} continue
  lassign $entry feed_net upper_net feed_pin upper_pin
  set arrival [lindex [dict get $leaf_arrivals $buffer] 0]
  if {$arrival <= $latest} continue
  set raised [expr {$arrival - [dict get $pin_arrival $feed_pin] + [dict get $pin_arrival $upper_pin]}]
  puts [format "  %s: %.1f ps, %.1f ps if fed from %s" $buffer $arrival $raised [$upper_net getName]]
  if {abs($raised - $register_mean) < abs($arrival - $register_mean)} {
    lappend raises [list $buffer $upper_net $raised]
    dict set leaf_arrivals $buffer [list $raised]
  } else {
    set latest [expr {max($latest, $arrival)}]
  }
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
set floor [expr {$latest - $trim_window}]
set delays {}
dict for {leaf values} $leaf_arrivals {
  set early [tcl::mathfunc::min {*}$values]
  set late  [tcl::mathfunc::max {*}$values]
  if {$early >= $floor} continue
  set count [expr {min($trim_most, int(ceil(($floor - $early) / $trim_step)))}]
  while {$count > 0 && $late + $count * $trim_step > $latest} {
    incr count -1
  }
  if {$count > 0} {
    lappend delays [list $leaf $count $early]
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
if {[llength $raises] > 0 || [llength $delays] > 0} {
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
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

  set master [[ord::get_db] findMaster $trim_master]
  set index 0
  foreach delay $delays {
    lassign $delay leaf_name count early
    set leaf  [$block findInst $leaf_name]
    set input [trim_signal_pin $leaf INPUT]
    set net   [$input getNet]
    lassign [$leaf getLocation] x y
    lappend changed_nets $net
    for {set step 0} {$step < $count} {incr step} {
      set buffer [odb::dbInst_create $block $master clock_trim_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block clock_trim_net_$index]
      $new_net setSigType CLOCK
      [trim_signal_pin $buffer INPUT] connect $net
      [trim_signal_pin $buffer OUTPUT] connect $new_net
      set net $new_net
      lappend changed_nets $new_net
      incr index
    }
    $input disconnect
    $input connect $net
    puts [format "Clock trim: %d %s ahead of %s (earliest sink %.1f ps, floor %.1f ps)" \
      $count $trim_master $leaf_name $early $floor]
  }

  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_connect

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

  # The ECO judges the trimmed tree
  write_db $trim_dir/5_2_trim.odb
  set ::env(ECO_ROUTED_ODB) $trim_dir/5_2_trim.odb
}
puts [format "Clock trim: %d single-flop buffers fed higher, %d leaves delayed" [llength $raises] [llength $delays]]
