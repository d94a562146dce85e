# ============================================================================
# balance_ports.tcl
# Delay buffers ahead of early port-register leaves
# ============================================================================

# Revision A padded every leaf more than 35 ps ahead of the latest one, which
# took 804 BUFx2 cells and 0.42 mW on the workload. Only the port registers
# must stand within the sign-off window about the mean arrival of all
# registers, so only their leaves are padded here, and only towards that
# mean. Run 11 showed that without any balance the port registers stood
# 63.3 ps after the mean, so the window is measured before and after.

proc balance_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no single timing pin for $name"
  }
  return $pin
}

# Port registers: the first register behind an input and the last one
# ahead of an output
proc balance_port_cells {} {
  set inputs {}
  foreach port [get_ports -filter "direction==input"] {
    if {[get_name $port] ni {clk scan_en test_mode}} {
      lappend inputs $port
    }
  }
  # keyed by name without escapes, which the timer and the database write apart
  set port_cells [dict create]
  foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
    dict set port_cells [string map {\\ {}} [get_full_name $cell]] 1
  }
  foreach cell [get_fanin -to [get_ports -filter "direction==output"] -flat -startpoints_only -only_cells] {
    dict set port_cells [string map {\\ {}} [get_full_name $cell]] 1
  }
  return $port_cells
}

proc balance_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc balance_report {tag port_cells} {
  set all {}
  set ports {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    if {[dict exists $port_cells [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} {
      lappend ports $arrival
    }
  }
  set mean [balance_mean_arrival]
  set all [lsort -real $all]
  set ports [lsort -real $ports]
  puts [format "Port balance, %s: registers %.1f to %.1f ps, mean %.1f; %d port registers %.1f to %.1f (%+.1f, %+.1f about the mean)" \
    $tag [lindex $all 0] [lindex $all end] $mean [llength $ports] [lindex $ports 0] [lindex $ports end] \
    [expr {[lindex $ports 0] - $mean}] [expr {[lindex $ports end] - $mean}]]
}

# Latest arrival, in ps, at the sinks of a leaf
proc balance_leaf_arrival {leaf} {
  set net [[signal_pin $leaf OUTPUT] getNet]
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

# Earliest arrival, in ps, at the port registers of a leaf, or {} if the
# leaf clocks none
proc balance_port_arrival {leaf port_cells} {
  set net [[signal_pin $leaf OUTPUT] getNet]
  set earliest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $port_cells [string map {\\ {}} [[$iterm getInst] getName]]]} {
      continue
    }
    set arrival [get_property [balance_sta_pin $iterm] arrival_max_rise]
    if {$earliest eq {} || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

# Leaves below the class map and staging gates are padded too, because
# their clocks run only on register writes and their delay cells cost no
# power on the workload. They stand about 25 ps ahead of the other leaves
# and would otherwise pull the mean away from the port registers.
proc balance_ports {leaves gated_leaves spread rounds} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "no BUFx2_ASAP7_75t_R master"
  }

  estimate_parasitics -placement
  set port_cells [balance_port_cells]
  if {[dict size $port_cells] == 0} {
    error "no port register found"
  }
  balance_report "before" $port_cells
  set port_leaves {}
  foreach leaf $leaves {
    if {[balance_port_arrival $leaf $port_cells] ne {}} {
      lappend port_leaves $leaf
    }
  }
  set gated_count [llength $gated_leaves]

  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set target [expr {[balance_mean_arrival] - $spread}]
    set early {}
    foreach leaf $port_leaves {
      if {[balance_port_arrival $leaf $port_cells] < $target} {
        lappend early $leaf
      }
    }
    foreach leaf $gated_leaves {
      if {[balance_leaf_arrival $leaf] < $target} {
        lappend early $leaf
      }
    }
    puts [format "Port balance, round %d: %d port leaves and %d gated leaves, %d before %.1f ps" \
      $round [llength $port_leaves] $gated_count [llength $early] $target]
    if {[llength $early] == 0} {
      break
    }
    foreach leaf $early {
      set input [signal_pin $leaf INPUT]
      set parent [$input getNet]
      set buffer [odb::dbInst_create $block $master "clkpad_${added}"]
      lassign [$leaf getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block "clkpad_net_${added}"]
      $net setSigType CLOCK
      $input disconnect
      [signal_pin $buffer INPUT] connect $parent
      [signal_pin $buffer OUTPUT] connect $net
      $input connect $net
      incr added
    }
    estimate_parasitics -placement
  }
  puts "Port balance: $added delay buffers on [llength $port_leaves] port leaves and $gated_count gated leaves"
  balance_report "after" $port_cells
  return $added
}
