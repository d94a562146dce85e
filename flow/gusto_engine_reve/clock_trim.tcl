# ============================================================================
# clock_trim.tcl
# Revision E engine clock trim on the routed tree
# ============================================================================
#
# Sourced ahead of the routed ECO. The ungated branch, which clocks the reset
# register, is a chain of the tree builder's delay buffers that post_cts.tcl
# shortens on placement estimates. Those estimates put the gated tree about
# 100 ps later than it routes, while the chain routes as estimated, so in
# run 32 the reset register stood 60.4 ps after the port registers' mean
# against a window of 50.0 ps. Here the chain is shortened again on
# extracted parasitics at the slow corner, to the length that puts the
# reset register closest to the port registers' mean.
#
# The tree builder also hangs a few registers on a branch net beside its
# leaf buffers, about 30 ps ahead of the other registers. Each is moved to
# the nearest leaf buffer on the same net.

set trim_dir $::env(OBJECTS_DIR)/clock_trim
file delete -force $trim_dir
file mkdir $trim_dir

source $::env(GUSTO_FLOW)/reve/clock_trim_util.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ungated chain
# ----------------------------------------------------------------------------
# From the pin buffer's net through the chain of delay buffers
set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set pin_buffer {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pin_buffer [$iterm getInst]
  }
}
if {[llength $pin_buffer] != 1 || ![trim_buffer_like [[lindex $pin_buffer 0] getMaster]]} {
  error "the clock port does not drive one pin buffer"
}
set root_net [[trim_signal_pin [lindex $pin_buffer 0] OUTPUT] getNet]

set chain {}
set net $root_net
while {1} {
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match delaybuf* [$inst getName]] && [trim_buffer_like [$inst getMaster]]} {
      set next $inst
    }
  }
  if {$next eq {}} break
  lappend chain $next
  set net [[trim_signal_pin $next OUTPUT] getNet]
}

set ungated {}
set pending [list $net]
while {[llength $pending] > 0} {
  set sink_net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$sink_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[trim_buffer_like [$inst getMaster]]} {
      lappend pending [[trim_signal_pin $inst OUTPUT] getNet]
    } else {
      lappend ungated "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $ungated] == 0} {
  error "no register below the ungated branch"
}
puts "Clock trim: [llength $chain] delay buffers on the ungated branch, [llength $ungated] registers below"

# Arrival points along the chain: its input, then each buffer's output
set chain_pins {}
if {[llength $chain] > 0} {
  set first [lindex $chain 0]
  lappend chain_pins "[$first getName]/[[[trim_signal_pin $first INPUT] getMTerm] getName]"
  foreach buffer $chain {
    lappend chain_pins "[$buffer getName]/[[[trim_signal_pin $buffer OUTPUT] getMTerm] getName]"
  }
}

# ----------------------------------------------------------------------------
# Registers beside leaf buffers
# ----------------------------------------------------------------------------
set moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaves {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[trim_is_flop $inst]} {
      lappend flops $iterm
    } elseif {[trim_buffer_like [$inst getMaster]]} {
      set output_net [[trim_signal_pin $inst OUTPUT] getNet]
      if {$output_net eq "NULL"} continue
      set feeds_flops 0
      foreach load [$output_net getITerms] {
        if {[$load isInputSignal] && [trim_is_flop [$load getInst]]} {
          set feeds_flops 1
        }
      }
      if {$feeds_flops} {
        lappend leaves $inst
      }
    }
  }
  if {[llength $leaves] == 0 || [llength $flops] == 0} continue
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    set nearest {}
    set nearest_distance {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq {} || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    lappend moves [list $iterm $net [[trim_signal_pin $nearest OUTPUT] getNet] $nearest_distance]
  }
}

# ----------------------------------------------------------------------------
# Arrivals as routed
# ----------------------------------------------------------------------------
set findings [trim_arrivals $::env(RESULTS_DIR)/5_2_route.odb [concat $chain_pins $ungated]]

set port_total 0.0
set port_count 0
set pin_arrival [dict create]
set handle [open $findings]
while {[gets $handle line] >= 0} {
  lassign $line kind name clock arrival
  switch $kind {
    port {
      if {$clock eq "core_clk"} {
        set port_total [expr {$port_total + $arrival}]
        incr port_count
      }
    }
    register {}
    pin {
      dict set pin_arrival $name $clock
    }
    default {
      error "unknown arrival line: $line"
    }
  }
}
close $handle
if {$port_count == 0} {
  error "no port registers among the arrivals"
}
set port_mean [expr {$port_total / $port_count}]

set latest 0.0
foreach name $ungated {
  if {![dict exists $pin_arrival $name]} {
    error "no arrival for $name"
  }
  set latest [expr {max($latest, [dict get $pin_arrival $name])}]
}
puts [format "Clock trim: %d port registers, mean %.1f ps at SS; ungated branch latest %.1f ps (%+.1f)" \
  $port_count $port_mean $latest [expr {$latest - $port_mean}]]

# Chain length that puts the ungated registers closest to the mean
set remove 0
if {[llength $chain] > 0} {
  set last_point [dict get $pin_arrival [lindex $chain_pins end]]
  set best_offset [expr {$latest - $port_mean}]
  for {set count 1} {$count <= [llength $chain]} {incr count} {
    set point [dict get $pin_arrival [lindex $chain_pins end-$count]]
    set offset [expr {$latest - ($last_point - $point) - $port_mean}]
    puts [format "  %2d delay buffers out: %+.1f ps" $count $offset]
    if {abs($offset) < abs($best_offset)} {
      set best_offset $offset
      set remove $count
    }
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
if {$remove > 0 || [llength $moves] > 0} {
  global_route -start_incremental
  set changed_nets {}

  for {set count 0} {$count < $remove} {incr count} {
    set last [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set input_net  [[trim_signal_pin $last INPUT] getNet]
    set output_net [[trim_signal_pin $last OUTPUT] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    puts "Clock trim: [$last getName] taken out of the ungated branch"
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output_net
    lappend changed_nets $input_net
  }

  foreach move $moves {
    lassign $move iterm from_net to_net distance
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $to_net
    lappend changed_nets $from_net $to_net
    puts [format "Clock trim: %s moved from %s to %s (%.1f um)" $name [$from_net getName] \
      [$to_net getName] [ord::dbu_to_microns $distance]]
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

  # The ECO judges the trimmed tree
  write_db $trim_dir/5_2_trim.odb
  set ::env(ECO_ROUTED_ODB) $trim_dir/5_2_trim.odb
}
puts [format "Clock trim: %d delay buffers taken out (%+.1f ps expected), %d registers moved to a leaf" \
  $remove [expr {$remove > 0 ? $best_offset : $latest - $port_mean}] [llength $moves]]
