# ============================================================================
# floorplan_util.tcl
# Macro and pin helpers shared by both levels
# ============================================================================

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_width  {inst} { return [to_um [[$inst getMaster] getWidth]] }
proc macro_height {inst} { return [to_um [[$inst getMaster] getHeight]] }
proc macro_left   {inst} { return [to_um [[$inst getBBox] xMin]] }
proc macro_right  {inst} { return [to_um [[$inst getBBox] xMax]] }

proc find_macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

# Instances sort by their own name, without the generate scopes above them,
# and by the full name where the wrappers give them the same own name.
proc compare_inst_names {a b} {
  set name_a [lindex [split [$a getName] "./"] end]
  set name_b [lindex [split [$b getName] "./"] end]
  set order [string compare -nocase $name_a $name_b]
  if {$order == 0} {
    set order [string compare -nocase [$a getName] [$b getName]]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Macro roles
# ----------------------------------------------------------------------------
# The two history banks are the 256x256 macros inside the history unit.
# Bank 0 holds the even words and sorts first by name.
proc find_history_banks {block} {
  set banks {}
  foreach inst [find_macros_of $block fakeram7_256x256] {
    if {[string match *u_history* [$inst getName]]} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 2} {
    utl::error FLW 903 "expected two history banks, found [llength $banks]"
  }
  return $banks
}

proc find_table_macro {block banks} {
  foreach inst [find_macros_of $block fakeram7_256x256] {
    if {$inst ni $banks} { return $inst }
  }
  utl::error FLW 905 "no automaton table macro left after the history banks"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Places the ports that match the patterns in order along one edge, spread
# evenly on the layer's tracks between the two end margins.
proc ports_in_order {block patterns} {
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $ordered} {
        lappend group $name
      }
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  return $ordered
}

proc place_edge_pins {block patterns edge layer_name {start_um ""} {end_um ""}} {
  set names [ports_in_order $block $patterns]
  if {![llength $names]} {
    utl::error FLW 906 "no port matches $patterns"
  }
  set die    [$block getDieArea]
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set pitch  [to_um [$layer getPitch]]
  set width  [to_um [$layer getWidth]]
  set depth  [expr {4 * $pitch}]
  set vertical_edge [expr {$edge in {left right}}]
  if {$vertical_edge} {
    set low  [to_um [$die yMin]]
    set high [to_um [$die yMax]]
  } else {
    set low  [to_um [$die xMin]]
    set high [to_um [$die xMax]]
  }
  if {$start_um eq ""} { set start_um [expr {$low + 2.0}] }
  if {$end_um eq ""}   { set end_um   [expr {$high - 2.0}] }

  set count [llength $names]
  set step_tracks [expr {int(($end_um - $start_um) / $pitch / max($count, 1))}]
  if {$step_tracks < 2} {
    utl::error FLW 907 "$count pins do not fit on the $edge edge between $start_um and $end_um um"
  }
  set step [expr {$step_tracks * $pitch}]
  set first [expr {$start_um + (($end_um - $start_um) - ($count - 1) * $step) / 2.0}]
  set first [expr {round($first / $pitch) * $pitch}]

  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    switch $edge {
      top    { set location [list $along [to_um [$die yMax]]] }
      bottom { set location [list $along [to_um [$die yMin]]] }
      left   { set location [list [to_um [$die xMin]] $along] }
      right  { set location [list [to_um [$die xMax]] $along] }
    }
    if {$vertical_edge} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
  utl::info FLW 908 [format "%d pins on the %s edge, %.3f um apart" $count $edge $step]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# No cell is placed in the box and nothing is routed there on M1 to M4,
# power rails included, so the rows under it are cut. The box is widened to
# the next 10 nm outward, so that it covers the rounded coordinates as well
# as the exact ones.
proc make_keepout {block x1_um y1_um x2_um y2_um} {
  set dbu  [$block getDbUnitsPerMicron]
  set grid [expr {$dbu / 100}]
  set x1 [expr {int(floor($x1_um * $dbu / $grid + 1e-6)) * $grid}]
  set y1 [expr {int(floor($y1_um * $dbu / $grid + 1e-6)) * $grid}]
  set x2 [expr {int(ceil($x2_um * $dbu / $grid - 1e-6)) * $grid}]
  set y2 [expr {int(ceil($y2_um * $dbu / $grid - 1e-6)) * $grid}]

  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach layer_name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
  }

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2} continue
    if {[$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} continue
    set site    [$row getSite]
    set spacing [$row getSpacing]
    set name    [$row getName]
    set orient  [$row getOrient]
    set left    [$row_box xMin]
    set right   [$row_box xMax]
    set bottom  [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $left) / $spacing}]
    set east_start [expr {$left + (($x2 - $left + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($right - $east_start) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $bottom $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $bottom $orient HORIZONTAL $east_sites $spacing
    }
  }
  utl::info FLW 944 [format "keep-out (%.3f, %.3f) to (%.3f, %.3f)" \
    [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2]]
}
