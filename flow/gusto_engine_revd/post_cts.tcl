# ============================================================================
# post_cts.tcl
# Revision D engine SRAM and bank clocks, port balance, repair
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock leaves
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets its own buffer, of the leaf master, on the input
# net of the leaf buffer nearest to the pin. The SRAM then sits at the same
# depth as the flops, and its 25 fF pin loads no register leaf.
proc buffer_like {master} {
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

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  error "[$inst getName] has no $direction pin"
}

set block     [ord::get_db_block]
set root_gate [$block findInst u_ctrl.u_clock_gate.u_icg]

# Leaf buffers below a net, and below its clock gates too if through_gates
proc leaf_buffers_below {net through_gates} {
  set pending [list $net]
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
      set master [$inst getMaster]
      if {[buffer_like $master] || ($through_gates && [string match ICG* [$master getName]])} {
        set output_net [[signal_pin $inst OUTPUT] getNet]
        if {$output_net ne "NULL"} {
          lappend pending $output_net
        }
      } else {
        set is_leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$is_leaf && $driver ne "NULL" && [buffer_like [[$driver getInst] getMaster]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc nearest_of {insts x y} {
  set nearest {}
  set nearest_distance {}
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

# Spot beside the macro edge that carries the pin
proc beside_pin {sram_pin width} {
  set sram    [$sram_pin getInst]
  set pin_box [$sram_pin getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sram_box [$sram getBBox]
  set margin  [ord::microns_to_dbu 1.5]
  if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set x [expr {[$sram_box xMin] - $margin - $width}]
  } else {
    set x [expr {[$sram_box xMax] + $margin}]
  }
  return [list $pin_x $pin_y $x $pin_y]
}

set leaf_buffers [leaf_buffers_below [[$root_gate findITerm GCLK] getNet] 0]
puts "Register tree has [llength $leaf_buffers] leaf buffers on the root gate's branch"

# Net one level above the input of a leaf buffer
proc level_above {leaf} {
  set net [[signal_pin $leaf INPUT] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![buffer_like [[$driver getInst] getMaster]]} {
    return $net
  }
  return [[signal_pin [$driver getInst] INPUT] getNet]
}

# ----------------------------------------------------------------------------
# SRAM clock leaves
# ----------------------------------------------------------------------------
# Every SRAM input needs 50 ps of hold at every corner, and a macro clocked
# with the flops took 1,304 delay cells in revision A. Each SRAM clock is
# therefore taken one tree level above the leaf buffer nearest to its pin,
# about 40 ps ahead of the flops at SS. The automaton table and the 128x64
# SRAM each get their own buffer of the leaf master there, so that the
# 25 fF pin loads no register leaf.
set index 0
foreach sram_pin $::sram_clock_pins {
  lassign [beside_pin $sram_pin 0] pin_x pin_y
  lassign [nearest_of $leaf_buffers $pin_x $pin_y] nearest nearest_distance
  set master [$nearest getMaster]
  set parent_net [level_above $nearest]
  lassign [beside_pin $sram_pin [$master getWidth]] pin_x pin_y x y

  set name "sram_clkbuf_$index"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block "sram_clk_$index"]
  $leaf_net setSigType CLOCK
  [signal_pin $buffer INPUT] connect $parent_net
  [signal_pin $buffer OUTPUT] connect $leaf_net
  $sram_pin connect $leaf_net
  puts [format "%-40s %s beside %s on %s (%.1f um off)" [[$sram_pin getInst] getName] $name \
    [$nearest getName] [$parent_net getName] [ord::dbu_to_microns $nearest_distance]]
  incr index
}

# ----------------------------------------------------------------------------
# History bank gates
# ----------------------------------------------------------------------------
# Each bank gate takes the place of an SRAM leaf buffer: it is moved beside
# its macro's clock pin and hung at the same level. The RTL's ICGx1 drove
# the 25 fF pin with a 386 ps slew at SS, so the gate is sized up to the
# ICGx5 of the same function.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
if {$gate_master eq "NULL"} {
  error "no ICGx5_ASAP7_75t_R master"
}
foreach gate_pin $::bank_gate_pins {
  set gate [$gate_pin getInst]
  set sram_pin {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match fakeram7_* [[[$iterm getInst] getMaster] getName]]} {
      set sram_pin $iterm
    }
  }
  if {$sram_pin eq {}} {
    error "bank gate [$gate getName] drives no SRAM clock pin"
  }
  # through the resizer, so that the timer sees the new master
  replace_cell [$gate getName] ICGx5_ASAP7_75t_R
  lassign [beside_pin $sram_pin [$gate_master getWidth]] pin_x pin_y x y
  lassign [nearest_of $leaf_buffers $pin_x $pin_y] nearest nearest_distance
  set parent_net [level_above $nearest]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $gate_pin connect $parent_net
  puts [format "%-40s on %s beside %s (%.1f um off)" [$gate getName] [$parent_net getName] \
    [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
}
set ::sram_clock_pins {}
set ::bank_gate_pins {}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------
# The tree builder hangs the clock gate on two buffers of its own, placed
# beside the gate in the middle of the engine, so the port's driver pulled
# about 120 um of wire and the root arrived 126 ps after the port at SS in
# the first full pass. The first of those buffers moves to the clock pin,
# where it takes the long wire from the port's driver, and the second is
# taken out. Every other load of the port net moves behind the pin buffer.
set block      [ord::get_db_block]
set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
set gate $root_gate
set chain {}
set net [[$gate findITerm CLK] getNet]
while {$net ne $port_net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![buffer_like [[$driver getInst] getMaster]]} {
    error "the clock gate's input does not lead back to the clock port through buffers"
  }
  set chain [linsert $chain 0 [$driver getInst]]
  set net [[signal_pin [$driver getInst] INPUT] getNet]
}
set root_net $port_net
if {[llength $chain] > 0} {
  set pin_buffer [lindex $chain 0]
  set root_net   [[signal_pin $pin_buffer OUTPUT] getNet]
  foreach buffer [lrange $chain 1 end] {
    set output_net [[signal_pin $buffer OUTPUT] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $root_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $pin_buffer && [$iterm isInputSignal]} {
      $iterm connect $root_net
    }
  }
  set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
  set core    [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$pin_buffer getMaster] getWidth] / 2}]
  set y [expr {[$core yMax] - 2 * [[$pin_buffer getMaster] getHeight]}]
  $pin_buffer setLocation $x $y
  $pin_buffer setPlacementStatus PLACED
  puts "Clock root: [$pin_buffer getName] moved to the clock pin, [expr {[llength $chain] - 1}] buffers taken out"
}

# ----------------------------------------------------------------------------
# Port-register balance
# ----------------------------------------------------------------------------
# Only the leaves that clock port registers, and the leaves of the rarely
# clocked class map and staging words, get delay buffers, until they stand
# within GUSTO_PORT_SPREAD ps of the mean arrival of all registers (see
# balance_ports.tcl).
set_propagated_clock [all_clocks]
source $::env(GUSTO_FLOW)/gusto_engine_revd/balance_ports.tcl
set gated_leaves {}
foreach gate_name {u_scan.u_matcher.u_class_map.u_map_gate.u_icg u_ctrl.u_stage_gate.u_icg} {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no clock gate $gate_name"
  }
  lappend gated_leaves {*}[leaf_buffers_below [[$gate findITerm GCLK] getNet] 0]
}
balance_ports [leaf_buffers_below [[$root_gate findITerm GCLK] getNet] 0] $gated_leaves $::env(GUSTO_PORT_SPREAD) 6

# ----------------------------------------------------------------------------
# Ungated branch
# ----------------------------------------------------------------------------
# The tree builder delays the registers ahead of the clock gate (the reset
# register) with a chain of its own buffers, to match the gated tree as it
# was built. The gated tree is faster once the root buffer stands at the
# pin, so the chain is shortened from its end until those registers stand
# within 20 ps of the mean arrival.
set chain {}
set net $root_net
while {1} {
  set next {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match delaybuf* [$inst getName]] && [buffer_like [$inst getMaster]]} {
      set next $inst
    }
  }
  if {$next eq {}} break
  lappend chain $next
  set net [[signal_pin $next OUTPUT] getNet]
}
# The registers hang below the chain, behind the builder's own buffers
set ungated {}
set pending [list $net]
while {[llength $pending] > 0} {
  set sink_net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$sink_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer_like [$inst getMaster]]} {
      lappend pending [[signal_pin $inst OUTPUT] getNet]
    } else {
      lappend ungated "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc latest_of {pin_names} {
  set latest 0.0
  foreach name $pin_names {
    set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return $latest
}
set removed 0
if {[llength $ungated] == 0} {
  error "no register below the clock gate's ungated branch"
}
while {[llength $chain] > 0} {
  estimate_parasitics -placement
  set mean   [mean_register_arrival]
  set latest [latest_of $ungated]
  if {$latest - $mean <= 20.0} break
  set last [lindex $chain end]
  set chain [lrange $chain 0 end-1]
  set input_net  [[signal_pin $last INPUT] getNet]
  set output_net [[signal_pin $last OUTPUT] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output_net
  incr removed
}
estimate_parasitics -placement
puts [format "Ungated branch: %d delay buffers taken out, %d left; latest %.1f ps against a mean of %.1f ps" \
  $removed [llength $chain] [latest_of $ungated] [mean_register_arrival]]

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Skip decision address
# ----------------------------------------------------------------------------
# The address that reaches both history banks in one cycle is the skip
# decision's. Its nets, from the deciding gate through any placement buffers
# to the pins, are held so that repair adds no hold buffer on them. Their
# hold cells belong on the short inputs of the address multiplexer.
set block [ord::get_db_block]
set address_trees [dict create]
foreach inst [$block getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match addr_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set nets [list $net]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [buffer_like [[$driver getInst] getMaster]]} {
      set net [[signal_pin [$driver getInst] INPUT] getNet]
      lappend nets $net
      set driver [$net getFirstOutput]
    }
    dict lappend address_trees [$net getName] [list [$inst getName] $nets]
  }
}

set held 0
dict for {root entries} $address_trees {
  set srams [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  if {[llength $srams] < 2} {
    continue
  }
  foreach entry $entries {
    foreach net [lindex $entry 1] {
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr held
      }
    }
  }
}
puts "Held $held nets of SRAM addresses shared between macros"

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the port registers, which is
# known only now, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(GUSTO_SDC)
repair_timing_helper -setup

# The SRAM inputs need 50 ps of hold at every corner. The platform bars the
# RVT delay cells with the other xp67 cells, but HB4xp67 gives about three
# times the delay of BUFx2 at FF, so they are freed for hold repair alone.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement
