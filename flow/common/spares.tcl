# ============================================================================
# spares.tcl
# Spare cell groups with their own tie cells
# ============================================================================

# The flow sources this file inside a proc, so the procs below share their
# state through ::spare_* variables.

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set level [$block getName]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Group content
# ----------------------------------------------------------------------------
# Gates repeat in sets, one of each kind per set. NAND2 and OAI22 inputs go
# to the group's TIEHI and every other input to its TIELO, so both ties carry
# loads and every output rests at a known level. The flop's clock pin is on
# the level's register clock before the tree is built, so the flop is a sink
# of the frozen tree and a metal-only change can use it without touching
# the tree. An unclocked flop would also leave check_setup unclean.
set ::spare_gates {
  nand2 NAND2x1_ASAP7_75t_R  hi
  nor2  NOR2x1_ASAP7_75t_R   lo
  inv   INVx1_ASAP7_75t_R    lo
  aoi22 AOI22x1_ASAP7_75t_R  lo
  oai22 OAI22x1_ASAP7_75t_R  hi
  xor2  XOR2x1_ASAP7_75t_R   lo
  buf   BUFx2_ASAP7_75t_R    lo
}
set ::spare_flop  {dff   DFFHQNx1_ASAP7_75t_R lo}
set ::spare_ties  {tiehi TIEHIx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R}

# The area target is above the 2% limit because resizing, the clock tree
# and hold repair still add cells, about 5% of the engine's area by global
# route. The top's target is higher: its cells grow by about 15% after
# placement (2.5% at placement gave 2.17% in run 40), and change 3 takes 21
# of its spares in revision C, which must leave at least 2% free.
set area_share     [expr {$level eq "gusto_dpi" ? 0.030 : 0.025}]
set grid_pitch     30.0
set reach_limit    24.0
set sample_step    1.0
set hardened_levels {gusto_engine}

# ----------------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------------
if {![info exists ::env(DONT_USE_CELLS)]} {
  utl::error FLW 960 "DONT_USE_CELLS is not set, so the spare masters can't be checked"
}
set ::spare_master [dict create]
set spare_kinds $::spare_ties
foreach {kind name tie} [concat $::spare_gates $::spare_flop] {
  lappend spare_kinds $kind $name
}
foreach {kind name} $spare_kinds {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "spare master $name is not in the library"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      utl::error FLW 962 "spare master $name is barred by the dont-use pattern $pattern"
    }
  }
  dict set ::spare_master $kind $master
}
proc spare_master_area {kind} {
  set master [dict get $::spare_master $kind]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Cell area before insertion
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 969 "the block already holds spare cells ([$inst getName])"
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------
# Each row keeps its free spans, less macros with their halos, placement
# blockages, engine instances and fixed cells such as taps. Movable cells
# are left to detailed placement.
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  } elseif {[$inst isFixed]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_subtract {spans low high} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend result $span
      continue
    }
    if {$low > $a}  { lappend result [list $a $low] }
    if {$high < $b} { lappend result [list $high $b] }
  }
  return $result
}

# Obstacles are sorted by their lower edge, so each row looks only at those
# that can reach it.
set obstacles [lsort -integer -index 1 $obstacles]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]
}]]
set ::spare_rows {}
array unset ::spare_free
set index 0
foreach row $rows {
  lassign $row y_low y_high x_low x_high orient site
  set spans [list [list $x_low $x_high]]
  foreach obstacle $obstacles {
    lassign $obstacle o_x1 o_y1 o_x2 o_y2
    if {$o_y1 >= $y_high} break
    if {$o_y2 <= $y_low} continue
    set spans [spare_subtract $spans $o_x1 $o_x2]
  }
  lappend ::spare_rows [list $y_low $y_high $x_low $orient $site]
  set ::spare_free($index) $spans
  incr index
}

# Nearest site span of a given width to a point, as {row x distance}
proc spare_nearest_spot {width point_x point_y} {
  set count [llength $::spare_rows]
  set low 0
  set high $count
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $::spare_rows $middle 1] <= $point_y} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  set best {}
  set best_distance Inf
  foreach {start step} [list $low 1 [expr {$low - 1}] -1] {
    for {set index $start} {$index >= 0 && $index < $count} {incr index $step} {
      lassign [lindex $::spare_rows $index] y_low y_high x_origin orient site
      set dy [expr {($y_low + $y_high) / 2.0 - $point_y}]
      if {abs($dy) >= $best_distance} break
      foreach span $::spare_free($index) {
        lassign $span a b
        set first [expr {$x_origin + (($a - $x_origin + $site - 1) / $site) * $site}]
        set last  [expr {$x_origin + (($b - $width - $x_origin) / $site) * $site}]
        if {$first > $last} continue
        set x [expr {$x_origin + round(($point_x - $width / 2.0 - $x_origin) / double($site)) * $site}]
        set x [expr {min(max($x, $first), $last)}]
        set distance [expr {hypot($x + $width / 2.0 - $point_x, $dy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $index $x $distance]
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Points of the core are sampled on a grid. Points over an engine are left
# to the engine's own groups.
set hardened_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_levels} {
    set box [$inst getBBox]
    lappend hardened_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc spare_inside {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

set step [expr {round($sample_step * $dbu)}]
set ::spare_points {}
for {set x [$core xMin]} {$x <= [$core xMax] + $step - 1} {incr x $step} {
  set x [expr {min($x, [$core xMax])}]
  for {set y [$core yMin]} {$y <= [$core yMax] + $step - 1} {incr y $step} {
    set y [expr {min($y, [$core yMax])}]
    if {![spare_inside $hardened_boxes $x $y]} {
      lappend ::spare_points $x $y
    }
  }
}
set ::spare_reach [lrepeat [expr {[llength $::spare_points] / 2}] Inf]

proc spare_cover {centre_x centre_y} {
  set index 0
  foreach {x y} $::spare_points {
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < [lindex $::spare_reach $index]} {
      lset ::spare_reach $index $distance
    }
    incr index
  }
}

# Worst covered point as {distance x y}
proc spare_worst {} {
  set worst -1
  set at 0
  set index 0
  foreach distance $::spare_reach {
    if {$distance > $worst} {
      set worst $distance
      set at $index
    }
    incr index
  }
  return [list $worst {*}[lrange $::spare_points [expr {2 * $at}] [expr {2 * $at + 1}]]]
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
set flop_width [[dict get $::spare_master dff] getWidth]
set anchors {}

# Gates of the metal-only changes
# Change 1 rewires the tied enable of the engine's skip select and change 2
# the tied input of the top's credit select. Two groups sit next to each
# kept module, so that a change can also draw on spare gates there.
proc spare_kept_cells {block pattern} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![string match BUF* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
set kept_pattern [dict get {gusto_engine *u_skip_select* gusto_dpi *u_credit_select*} $level]
set kept_cells   [spare_kept_cells $block $kept_pattern]
if {[llength $kept_cells] == 0} {
  utl::error FLW 963 "no gate of the kept module $kept_pattern"
}
set gate_x 0.0
set gate_y 0.0
foreach inst $kept_cells {
  set box [$inst getBBox]
  set gate_x [expr {$gate_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $kept_cells]}]
  set gate_y [expr {$gate_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $kept_cells]}]
}
set spot [spare_nearest_spot $flop_width $gate_x $gate_y]
if {$spot eq ""} {
  utl::error FLW 964 "no free row space near the kept module $kept_pattern"
}
lassign $spot row x
set anchor_y [expr {([lindex $::spare_rows $row 0] + [lindex $::spare_rows $row 1]) / 2.0}]
foreach group [dict get {gusto_engine {skip1 skip2} gusto_dpi {merge1 merge2}} $level] {
  lappend anchors [list $group [expr {$x + $flop_width / 2.0}] $anchor_y]
  spare_cover [expr {$x + $flop_width / 2.0}] $anchor_y
}
utl::info FLW 965 [format "kept module %s, %d gates at (%.2f, %.2f)" \
  $kept_pattern [llength $kept_cells] [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}]]

# Regular grid, then the worst point until every point is in reach
set columns [expr {int(ceil([$core dx] / ($grid_pitch * $dbu)))}]
set lines   [expr {int(ceil([$core dy] / ($grid_pitch * $dbu)))}]
set targets {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
    set y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
    if {![spare_inside $hardened_boxes $x $y]} {
      lappend targets [list $x $y]
    }
  }
}

set limit [expr {$reach_limit * $dbu}]
set group_number 0
while 1 {
  set from_grid [llength $targets]
  if {$from_grid} {
    set targets [lassign $targets target]
    lassign $target target_x target_y
  } else {
    lassign [spare_worst] worst target_x target_y
    if {$worst <= $limit} break
  }
  set spot [spare_nearest_spot $flop_width $target_x $target_y]
  if {$spot eq ""} {
    utl::error FLW 966 "no free row space for a spare group"
  }
  lassign $spot row x
  set anchor_x [expr {$x + $flop_width / 2.0}]
  set anchor_y [expr {([lindex $::spare_rows $row 0] + [lindex $::spare_rows $row 1]) / 2.0}]

  # Grid points over one macro can all move to the same spot
  set crowded 0
  foreach anchor $anchors {
    if {hypot([lindex $anchor 1] - $anchor_x, [lindex $anchor 2] - $anchor_y) < 6.0 * $dbu} { set crowded 1 }
  }
  if {$from_grid && $crowded} continue
  if {!$from_grid && hypot($anchor_x - $target_x, $anchor_y - $target_y) > $limit} {
    utl::error FLW 967 [format "no free row space within %.1f um of (%.2f, %.2f)" \
      $reach_limit [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]]
  }
  lappend anchors [list [format "g%02d" [incr group_number]] $anchor_x $anchor_y]
  spare_cover $anchor_x $anchor_y
}

# ----------------------------------------------------------------------------
# Group size
# ----------------------------------------------------------------------------
# Every group holds one flop and two ties, and gate sets are shared out so
# that the spares reach the area target.
set set_area 0.0
foreach {kind name tie} $::spare_gates {
  set set_area [expr {$set_area + [spare_master_area $kind]}]
}
set fixed_area [expr {[spare_master_area dff] + [spare_master_area tiehi] + [spare_master_area tielo]}]
set group_count [llength $anchors]
set sets_needed [expr {max($group_count,
  int(ceil(($area_share * $cell_area - $group_count * $fixed_area) / $set_area)))}]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
proc spare_add_cell {block name kind anchor_x anchor_y} {
  set master [dict get $::spare_master $kind]
  set width  [$master getWidth]
  lassign [spare_nearest_spot $width $anchor_x $anchor_y] row x
  if {$row eq ""} {
    utl::error FLW 968 "no free row space for $name"
  }
  lassign [lindex $::spare_rows $row] y_low y_high x_origin orient
  set ::spare_free($row) [spare_subtract $::spare_free($row) $x [expr {$x + $width}]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y_low
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Register clock
# ----------------------------------------------------------------------------
# The engine's registers hang below its root clock gate, and the top's core
# registers on the core_clk port's net.
set ::spare_clock_net NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $level eq "gusto_engine"} {
    set ::spare_clock_net [[$inst findITerm GCLK] getNet]
  }
}
if {$level ne "gusto_engine"} {
  set clock_port [$block findBTerm core_clk]
  if {$clock_port ne "NULL"} {
    set ::spare_clock_net [$clock_port getNet]
  }
}
if {$::spare_clock_net eq "NULL"} {
  utl::error FLW 964 "no register clock net found for the spare flops of $level"
}

proc spare_tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

# Builds one group around its anchor and returns its cells and centre. The
# flop and ties go first, so that they sit at the middle of the group.
proc spare_build_group {block group anchor_x anchor_y sets} {
  set net(hi) [odb::dbNet_create $block spare_${group}_hi]
  set net(lo) [odb::dbNet_create $block spare_${group}_lo]
  set members {}

  lassign $::spare_flop kind name tie
  set flop [spare_add_cell $block spare_${group}_$kind $kind $anchor_x $anchor_y]
  spare_tie_inputs $flop $net($tie)
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $::spare_clock_net
  lappend members $flop

  foreach {kind name} $::spare_ties {
    set inst [spare_add_cell $block spare_${group}_$kind $kind $anchor_x $anchor_y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net([string range $kind 3 end])
      }
    }
    lappend members $inst
  }

  set gates [lsort -integer -decreasing -index 3 [lmap {kind name tie} $::spare_gates {
    list $kind $name $tie [[dict get $::spare_master $kind] getWidth]
  }]]
  foreach gate $gates {
    lassign $gate kind name tie
    for {set copy 0} {$copy < $sets} {incr copy} {
      set inst [spare_add_cell $block spare_${group}_${kind}_$copy $kind $anchor_x $anchor_y]
      spare_tie_inputs $inst $net($tie)
      lappend members $inst
    }
  }

  set sum_x 0.0
  set sum_y 0.0
  set area  0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    set area  [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  return [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $area]
}

set ::spare_reach [lrepeat [expr {[llength $::spare_points] / 2}] Inf]
set spare_insts {}
set spare_area  0.0
set group_index 0
set fill_sets   [expr {$sets_needed / $group_count}]
while 1 {
  if {$group_index < $group_count} {
    lassign [lindex $anchors $group_index] group anchor_x anchor_y
    set sets [expr {$sets_needed / $group_count + ($group_index < $sets_needed % $group_count)}]
  } else {
    # Groups no longer sit on their anchors once built, so any point left
    # out of reach gets one more group.
    lassign [spare_worst] worst anchor_x anchor_y
    if {$worst <= $limit} break
    set group [format "g%02d" [incr group_number]]
    set sets  $fill_sets
  }
  incr group_index

  lassign [spare_build_group $block $group $anchor_x $anchor_y $sets] members centre_x centre_y area
  spare_cover $centre_x $centre_y
  lappend spare_insts {*}$members
  set area [expr {$area / $dbu / $dbu}]
  set spare_area [expr {$spare_area + $area}]
  utl::info FLW 971 [format "spare group %-5s %2d cells  %5.2f um2  centre (%.2f, %.2f)" \
    $group [llength $members] $area [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
  if {$group_index > $group_count && [lindex [spare_worst] 0] > $limit && \
      hypot($centre_x - $anchor_x, $centre_y - $anchor_y) > $limit} {
    utl::error FLW 967 [format "no free row space within %.1f um of (%.2f, %.2f)" \
      $reach_limit [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}]]
  }
}

# ----------------------------------------------------------------------------
# Supplies and protection
# ----------------------------------------------------------------------------
# The supplies are connected before dont_touch is set, because the global
# connection passes over dont_touch cells (ODB-0383). The flop stays free of dont_touch,
# as clock tree synthesis stops on a dont_touch flop (ODB-0370).
global_connect
foreach inst $spare_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 972 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is left open by global_connect"
    }
  }
  if {![string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
lassign [spare_worst] worst worst_x worst_y
utl::info FLW 973 [format "spares: %d groups, %d cells, %.2f um2, %.2f%% of %.1f um2 cell area, worst distance %.2f um at (%.2f, %.2f)" \
  $group_index [llength $spare_insts] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area \
  [expr {$worst / $dbu}] [expr {$worst_x / $dbu}] [expr {$worst_y / $dbu}]]
