# ============================================================================
# tie_swap.tcl
# Moves a kept gate's tied input to a spare tie
# ============================================================================

# Both revision B stages share these procs. tie_swap_find only reads the
# database, and stops with an error where the structure differs from the
# one the change was planned for. tie_swap_apply then makes the connections.

set ::tie_swap_reach 25.0

proc tie_swap_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master]} { return hi }
  if {[string match TIELO* $master]} { return lo }
  return ""
}

proc tie_swap_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# Returns {pins old_ties old_nets new_tie new_net distance_um}. A tied port
# of a kept module reaches each of its gates through a tie of its own once
# the flow has split the tie's fanout, so every tied pin under the module
# moves, and each of their ties must feed that module alone.
proc tie_swap_find {hierarchy from} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set to    [expr {$from eq "lo" ? "hi" : "lo"}]

  # Kept gates and their tied pins
  set members {}
  foreach inst [$block getInsts] {
    if {[string first "$hierarchy/" [$inst getName]] == 0} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "no instance under $hierarchy: the kept module is missing"
  }
  set pins {}
  set old_ties {}
  set old_nets {}
  foreach inst $members {
    if {[tie_swap_kind $inst] ne ""} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set drivers [tie_swap_driver $net]
      set tied 0
      foreach driver $drivers {
        if {[tie_swap_kind [$driver getInst]] ne ""} { set tied 1 }
      }
      if {!$tied} continue
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[llength $drivers] != 1} {
        error "$pin_name is on [$net getName], which has [llength $drivers] drivers"
      }
      set tie [[lindex $drivers 0] getInst]
      if {[tie_swap_kind $tie] ne $from} {
        error "$pin_name is tied by [$tie getName] ([[$tie getMaster] getName]), not by a tie-$from cell"
      }
      foreach load [$net getITerms] {
        if {$load ne [lindex $drivers 0] && [string first "$hierarchy/" [[$load getInst] getName]] != 0} {
          error "tie net [$net getName] of $pin_name also feeds [[$load getInst] getName], outside $hierarchy"
        }
      }
      if {[llength [$net getBTerms]] != 0} {
        error "tie net [$net getName] of $pin_name reaches a port"
      }
      lappend pins $iterm
      if {$net ni $old_nets} {
        lappend old_nets $net
        lappend old_ties $tie
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no tied input under $hierarchy"
  }

  # Nearest spare tie of the other level whose net feeds spares only
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set gate_x [expr {$sum_x / [llength $pins]}]
  set gate_y [expr {$sum_y / [llength $pins]}]
  set best {}
  set best_distance Inf
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [tie_swap_kind $inst] ne $to} continue
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set foreign 0
    foreach iterm [$net getITerms] {
      if {![string match spare_* [[$iterm getInst] getName]]} { set foreign 1 }
    }
    if {$foreign || [llength [tie_swap_driver $net]] != 1 || [llength [$net getBTerms]] != 0} continue
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $gate_x, ([$box yMin] + [$box yMax]) / 2.0 - $gate_y) / $dbu}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $inst $net]
    }
  }
  if {$best eq "" || $best_distance > $::tie_swap_reach} {
    error [format "no spare tie-%s within %.1f um of the tied gates under %s" $to $::tie_swap_reach $hierarchy]
  }
  lassign $best new_tie new_net
  return [list $pins $old_ties $old_nets $new_tie $new_net $best_distance]
}

# Makes the connections and returns the nets whose wires must be rebuilt
proc tie_swap_apply {found} {
  lassign $found pins old_ties old_nets new_tie new_net distance
  foreach iterm $pins {
    set gate [$iterm getInst]
    set old_net [$iterm getNet]
    set old_tie [[lindex [tie_swap_driver $old_net] 0] getInst]
    $iterm disconnect
    $iterm connect $new_net
    if {[$iterm getNet] ne $new_net} {
      error "[$gate getName]/[[$iterm getMTerm] getName] did not move to [$new_net getName]"
    }
    puts [format "rewired %s/%s (%s): from %s on %s to %s on %s" \
      [$gate getName] [[$iterm getMTerm] getName] [[$gate getMaster] getName] \
      [$old_tie getName] [$old_net getName] [$new_tie getName] [$new_net getName]]
  }
  puts [format "%d pins moved to %s, %.2f um from the gates" [llength $pins] [$new_tie getName] $distance]
  return [concat $old_nets [list $new_net]]
}
