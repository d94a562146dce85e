# ============================================================================
# balance_leaves.tcl
# Delay buffers ahead of the early leaf buffers of the register tree
# ============================================================================
#
# The tree builder's H-tree places some branch buffers beside the SRAMs, far
# from the sinks they feed. In run 11 the leaves in the top right corner of
# the engine, above the input buffer, were clocked about 90 ps after the
# earliest ones, and the port registers there stood 63 ps after the mean
# clock arrival, against a window of 55.6 ps. This step measures each leaf
# buffer's latest sink at the slow corner and puts BUFx2 cells in series
# ahead of the leaf buffers that are more than GUSTO_LEAF_SPREAD ps early,
# one round at a time, until every leaf is within that spread of the latest
# leaf of the built tree.
# It runs after the tree is built and before timing repair.

proc balance_buffer_like {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {![$master isBlock] && $inputs == 1 && $outputs == 1}
}

proc balance_signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

proc balance_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no single timing pin for $name"
  }
  return $pin
}

# Leaf buffers: clock buffers below the clock gate whose output net reaches a
# sink that is not a buffer.
proc balance_leaf_buffers {gate} {
  set pending [list [[$gate findITerm GCLK] getNet]]
  set leaves {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[balance_buffer_like [$inst getMaster]]} {
        set output_net [[balance_signal_pin $inst OUTPUT] getNet]
        if {$output_net ne "NULL"} {
          lappend pending $output_net
        }
      } else {
        set is_leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$is_leaf && $driver ne "NULL" && [balance_buffer_like [[$driver getInst] getMaster]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Latest arrival, in ps, at the sinks of a leaf buffer
proc balance_leaf_arrival {leaf} {
  set net [[balance_signal_pin $leaf OUTPUT] getNet]
  set latest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set arrival [get_property [balance_sta_pin $iterm] arrival_max_rise]
    if {$latest eq {} || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Spread of the port registers about the mean of all registers, as the
# sign-off clock check measures it
proc balance_port_report {tag} {
  set inputs {}
  foreach port [get_ports -filter "direction==input"] {
    if {[get_name $port] ni {clk scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set port_cells [dict create]
  foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
    dict set port_cells [get_name $cell] 1
  }
  foreach cell [get_fanin -to [get_ports -filter "direction==output"] -flat -startpoints_only -only_cells] {
    dict set port_cells [get_name $cell] 1
  }
  set all {}
  set ports {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    if {[dict exists $port_cells [get_name [get_cells -of_objects $pin]]]} {
      lappend ports $arrival
    }
  }
  set total 0.0
  foreach value $all {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $all]}]
  set all [lsort -real $all]
  set ports [lsort -real $ports]
  puts [format "Leaf balance, %s: registers %.1f to %.1f ps, mean %.1f; %d port registers %.1f to %.1f (%+.1f, %+.1f about the mean)" \
    $tag [lindex $all 0] [lindex $all end] $mean [llength $ports] [lindex $ports 0] [lindex $ports end] \
    [expr {[lindex $ports 0] - $mean}] [expr {[lindex $ports end] - $mean}]]
}

proc balance_leaves {spread rounds} {
  set block [ord::get_db_block]
  set gate {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate $inst
    }
  }
  if {[llength $gate] != 1} {
    error "expected one clock gate, found [llength $gate]"
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no BUFx2_ASAP7_75t_R master"
  }

  estimate_parasitics -placement
  balance_port_report "before"
  set leaves [balance_leaf_buffers $gate]
  set added 0
  set target {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals {}
    foreach leaf $leaves {
      lappend arrivals [list $leaf [balance_leaf_arrival $leaf]]
    }
    set latest [lindex [lsort -real -index 1 $arrivals] end 1]

    # The target is set once, from the latest leaf of the built tree. A
    # padded leaf can overshoot it by up to one cell's delay, and a target
    # that followed the new latest leaf chased that overshoot round after
    # round (1,596 cells and 77 ps later in a trial of the second outline).
    if {$target eq {}} {
      set target [expr {$latest - $spread}]
    }
    set early {}
    foreach entry $arrivals {
      if {[lindex $entry 1] < $target} {
        lappend early [lindex $entry 0]
      }
    }
    puts [format "Leaf balance, round %d: %d leaves, latest %.1f ps, %d before %.1f ps" \
      $round [llength $leaves] $latest [llength $early] $target]
    if {[llength $early] == 0} {
      break
    }
    foreach leaf $early {
      set input [balance_signal_pin $leaf INPUT]
      set parent [$input getNet]
      set name "clkpad_${added}"
      set buffer [odb::dbInst_create $block $master $name]
      lassign [$leaf getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clkpad_net_${added}"]
      $net setSigType CLOCK
      $input disconnect
      [balance_signal_pin $buffer INPUT] connect $parent
      [balance_signal_pin $buffer OUTPUT] connect $net
      $input connect $net
      incr added
    }
    estimate_parasitics -placement
  }
  puts "Leaf balance: $added delay buffers"
  balance_port_report "after"
  return $added
}
