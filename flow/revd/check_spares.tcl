# ============================================================================
# check_spares.tcl
# Revision D spare group content, area share and reach
# ============================================================================

# CHECK_ODB names the placed database of either level. At the top,
# CHECK_ENGINE_ODB names the engine's database, whose groups cover the
# points over each engine instance. SPARES_USED names the list of spare
# cells that a metal-only change has rewired. Exits 1 on any fault.

set share_limit  2.0
set reach_limit  25.0
set skip_limit   15.0
set sample_step  1.0
set hardened_levels {gusto_engine}
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

proc stop {text} {
  puts "SPARES FAIL: $text"
  exit 1
}

# Spare groups of a block, as a dict from group name to its cells
proc spare_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([A-Za-z0-9]+)_} [$inst getName]  -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}

proc group_centre {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {![info exists ::env(CHECK_ODB)]} {
  stop "CHECK_ODB is not set"
}
set placed $::env(CHECK_ODB)
if {![file isfile $placed]} {
  stop "database $placed is missing"
}
read_db $placed
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]
set core  [$block getCoreArea]

set groups [spare_groups $block]
if {![dict size $groups]} {
  stop "no spare cells (spare_*) in $placed"
}

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------
# Revision C's change stage writes one instance name a line, with comments
# after '#'. The listed cells are left out of the tie check and of the free
# share and reach below.
set used [dict create]
set used_list ""
if {[info exists ::env(SPARES_USED)]} {
  set used_list $::env(SPARES_USED)
  if {![file isfile $used_list] || [catch {open $used_list r} channel]} {
    stop "used spare list $used_list can't be read"
  }
  set text [read $channel]
  close $channel
  set number 0
  foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^[^\s#]+$} $line]} {
      stop "line $number of $used_list is not one instance name: $line"
    }
    set inst [$block findInst $line]
    if {$inst eq "NULL" || ![regexp {^spare_([A-Za-z0-9]+)_} $line -> group] || $inst ni [dict get $groups $group]} {
      fault "listed cell $line is not a spare cell of $level"
    } elseif {[dict exists $used $line]} {
      fault "listed cell $line is named twice"
    } else {
      dict set used $line $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Area share
# ----------------------------------------------------------------------------
# The base is every standard cell of the level, spares included, apart from
# taps, fillers and decaps. Macros and engine instances are not counted.
set cell_area  0.0
set spare_area 0.0
set used_area  0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
  set area [cell_area $inst]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    if {[dict exists $used [$inst getName]]} {
      set used_area [expr {$used_area + $area}]
    }
  }
}
set share      [expr {100.0 * $spare_area / $cell_area}]
set free_share [expr {100.0 * ($spare_area - $used_area) / $cell_area}]
if {$free_share < $share_limit} {
  fault [format "free spare share %.2f%% is below %.1f%%" $free_share $share_limit]
}

# ----------------------------------------------------------------------------
# Group content and ties
# ----------------------------------------------------------------------------
set kinds {
  NAND2 {^NAND2x}
  NOR2  {^NOR2x}
  INV   {^INVx}
  AOI22 {^AOI22x}
  OAI22 {^OAI22x}
  XOR2  {^XOR2x}
  BUF   {^BUFx}
  flop  {^DFF}
  TIEHI {^TIEHI}
  TIELO {^TIELO}
}
set untied 0
set free_groups [dict create]
set rewired 0
dict for {group cells} $groups {
  set ties {}
  set whole 1
  foreach {kind pattern} $kinds {
    set found [lmap inst $cells {
      if {[regexp $pattern [[$inst getMaster] getName]]} { set inst } else { continue }
    }]
    if {![llength $found]} {
      fault "group $group lacks $kind"
    }
    if {[string match TIE* $kind]} {
      lappend ties {*}$found
    }
    set free [lmap inst $found {
      if {[dict exists $used [$inst getName]]} { continue } else { set inst }
    }]
    if {![llength $free]} { set whole 0 }
  }

  # A group is free while its unlisted cells still hold every kind
  if {$whole} {
    dict set free_groups $group [lmap inst $cells {
      if {[dict exists $used [$inst getName]]} { continue } else { set inst }
    }]
  }

  # Listed cells are counted, not judged
  foreach inst $cells {
    if {![dict exists $used [$inst getName]] || $inst in $ties} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
      if {[$iterm isOutputSignal] || [$net getFirstOutput] eq "NULL" || [[$net getFirstOutput] getInst] ni $ties} {
        incr rewired
        break
      }
    }
  }

  # Every output of the group's gates and flop is open
  foreach inst $cells {
    if {$inst in $ties || [dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      incr untied
      if {$untied <= 10} {
        fault "output [$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName] but is not on the used list"
      }
    }
  }

  # Every input of the group's gates and flop is on one of its own ties,
  # except the flop's clock, which is on a clock net
  foreach inst $cells {
    if {$inst in $ties || [dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
          fault "clock pin $pin is not on a clock net"
          incr untied
        }
        continue
      }
      if {$net eq "NULL"} {
        set problem "input $pin is open"
      } elseif {$driver eq "NULL" || [$driver getInst] ni $ties} {
        set problem "input $pin is not on a tie cell of group $group"
      } else {
        continue
      }
      incr untied
      if {$untied <= 10} { fault $problem }
    }
  }
}
if {$untied > 10} {
  fault "[expr {$untied - 10}] more spare pins are not tied or not open"
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Group centres are the mean of their cell centres. At the top, the groups
# of the engine database are carried into each engine instance, and so is
# the engine's keep-out.
set keepout_size 30.0

proc keepout_valid {box} {
  global keepout_size dbu
  lassign $box x1 y1 x2 y2
  return [expr {abs(($x2 - $x1) / double($dbu) - $keepout_size) <= 0.1 && abs(($y2 - $y1) / double($dbu) - $keepout_size) <= 0.1}]
}

proc box_text {box} {
  global dbu
  return [format "(%.2f, %.2f) to (%.2f, %.2f) um" {*}[lmap value $box { expr {$value / double($dbu)} }]]
}

# Placement blockages of a block as {x1 y1 x2 y2} from its die corner
proc blockage_boxes {block} {
  set die [$block getDieArea]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
  }
  return $boxes
}

set keepouts {}
if {$level eq "gusto_engine"} {
  set boxes [blockage_boxes $block]
  if {[llength $boxes] != 1} {
    fault "expected the keep-out as the one placement blockage, found [llength $boxes]"
  } elseif {![keepout_valid [lindex $boxes 0]]} {
    fault "placement blockage [box_text [lindex $boxes 0]] is not the 30 x 30 um keep-out"
  } else {
    set die [$block getDieArea]
    lassign [lindex $boxes 0] x1 y1 x2 y2
    set keepouts [list [list [expr {$x1 + [$die xMin]}] [expr {$y1 + [$die yMin]}] \
                             [expr {$x2 + [$die xMin]}] [expr {$y2 + [$die yMin]}]]]
  }
}

set centres {}
dict for {group cells} $free_groups {
  lappend centres {*}[group_centre $cells]
}
if {![llength $centres]} {
  fault "no spare group of $level is left whole"
}

set engines [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_levels} { set inst } else { continue }
}]
set engine_groups 0
if {[llength $engines]} {
  if {![info exists ::env(CHECK_ENGINE_ODB)] || ![file isfile $::env(CHECK_ENGINE_ODB)]} {
    fault "points over the engines can't be judged without the engine database (CHECK_ENGINE_ODB)"
  } else {
    set engine_db [odb::dbDatabase_create]
    odb::read_db $engine_db $::env(CHECK_ENGINE_ODB)
    set engine_block [[$engine_db getChip] getBlock]
    set engine_die   [$engine_block getDieArea]
    set scale [expr {double($dbu) / [$engine_block getDbUnitsPerMicron]}]
    set engine_centres {}
    dict for {group cells} [spare_groups $engine_block] {
      lassign [group_centre $cells] x y
      lappend engine_centres [expr {($x - [$engine_die xMin]) * $scale}] [expr {($y - [$engine_die yMin]) * $scale}]
    }
    if {![llength $engine_centres]} {
      fault "the engine database $::env(CHECK_ENGINE_ODB) holds no spare groups"
    }
    set engine_keepout {}
    set boxes [lmap box [blockage_boxes $engine_block] {
      lmap value $box { expr {round($value * $scale)} }
    }]
    if {[llength $boxes] != 1} {
      fault "the engine database holds [llength $boxes] placement blockages, expected the keep-out alone"
    } elseif {![keepout_valid [lindex $boxes 0]]} {
      fault "the engine's placement blockage [box_text [lindex $boxes 0]] is not the 30 x 30 um keep-out"
    } else {
      set engine_keepout [lindex $boxes 0]
    }
    foreach engine $engines {
      set box [$engine getBBox]
      set orient [$engine getOrient]
      set master [$engine getMaster]
      if {round([$engine_die dx] * $scale) != [$master getWidth] || round([$engine_die dy] * $scale) != [$master getHeight]} {
        fault "the engine database's die differs from the outline of [$engine getName]"
        continue
      }
      if {$orient ni {R0 MY MX R180}} {
        fault "engine [$engine getName] is $orient, its groups can't be carried over"
        continue
      }
      foreach {x y} $engine_centres {
        if {$orient in {MY R180}} { set x [expr {[$box getDX] - $x}] }
        if {$orient in {MX R180}} { set y [expr {[$box getDY] - $y}] }
        lappend centres [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]
        incr engine_groups
      }
      if {$engine_keepout ne ""} {
        lassign $engine_keepout x1 y1 x2 y2
        if {$orient in {MY R180}} { lassign [list [expr {[$box getDX] - $x2}] [expr {[$box getDX] - $x1}]] x1 x2 }
        if {$orient in {MX R180}} { lassign [list [expr {[$box getDY] - $y2}] [expr {[$box getDY] - $y1}]] y1 y2 }
        lappend keepouts [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
                               [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
      }
    }
    odb::dbDatabase_destroy $engine_db
  }
}

# Sampling points: the core on a grid, less the inside of each keep-out,
# where no cell can stand. Cells can stand on a keep-out's edge, so its
# outline is sampled at the same step.
proc inside_keepout {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return 1 }
  }
  return 0
}

set step [expr {round($sample_step * $dbu)}]
set points {}
set left_out {}
for {set x [$core xMin]} {$x <= [$core xMax] + $step - 1} {incr x $step} {
  set x [expr {min($x, [$core xMax])}]
  for {set y [$core yMin]} {$y <= [$core yMax] + $step - 1} {incr y $step} {
    set y [expr {min($y, [$core yMax])}]
    if {[inside_keepout $x $y]} {
      lappend left_out $x $y
    } else {
      lappend points $x $y
    }
  }
}
set edge_points 0
foreach box $keepouts {
  lassign $box x1 y1 x2 y2
  for {set x $x1} {$x <= $x2 + $step - 1} {incr x $step} {
    set x [expr {min($x, $x2)}]
    foreach y [list $y1 $y2] {
      if {![inside_keepout $x $y]} { lappend points $x $y; incr edge_points }
    }
  }
  for {set y $y1} {$y <= $y2 + $step - 1} {incr y $step} {
    set y [expr {min($y, $y2)}]
    foreach x [list $x1 $x2] {
      if {![inside_keepout $x $y]} { lappend points $x $y; incr edge_points }
    }
  }
}

# Worst point as {distance x y} in um. The points left out are measured as
# well, for the figures.
proc worst_point {points} {
  global centres core dbu
  set worst -1.0
  set worst_at {0 0}
  foreach {x y} $points {
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
    set nearest Inf
    foreach {centre_x centre_y} $centres {
      set squared [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
      if {$squared < $nearest} { set nearest $squared }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $x $y]
    }
  }
  return [list [expr {$worst < 0 ? 0.0 : sqrt($worst) / $dbu}] {*}[lmap value $worst_at { expr {$value / double($dbu)} }]]
}

lassign [worst_point $points] worst worst_x worst_y
lassign [worst_point $left_out] inner_worst inner_x inner_y
if {$worst > $reach_limit} {
  fault [format "worst distance %.2f um at (%.2f, %.2f) is over %.1f um" $worst $worst_x $worst_y $reach_limit]
}

# ----------------------------------------------------------------------------
# Anchored groups
# ----------------------------------------------------------------------------
# Revision D keeps no module, so its named groups stand beside the drivers
# of the nets that flow/revd/spares.tcl anchors them on. The register
# block's group holds the four NAND2 and four NOR2 that change 3 took.
set anchor_table [dict get {
  gusto_engine {
    {skip1 0 {u_scan.u_copy_unit.held_address* u_scan.u_copy_unit.moving_address*}}
    {skip2 0 {u_scan.u_copy_unit.held_address* u_scan.u_copy_unit.moving_address*}}
  }
  gusto_dpi {
    {merge1 0 {u_event_merge.credits*}}
    {merge2 0 {u_event_merge.credits*}}
    {regs1  4 {u_core_regs.access_address*}}
  }
} $level]

proc anchor_drivers {block patterns} {
  set cells {}
  foreach net [$block getNets] {
    foreach pattern $patterns {
      if {[string match $pattern [$net getName]]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lappend cells [$driver getInst] }
        break
      }
    }
  }
  return $cells
}

set notes {}
foreach entry $anchor_table {
  lassign $entry group minimum patterns
  if {![dict exists $groups $group]} {
    fault "anchored group $group is missing"
    continue
  }
  set cells [dict get $groups $group]
  set drivers [anchor_drivers $block $patterns]
  if {![llength $drivers]} {
    fault "no driver of a net matching $patterns for group $group"
    continue
  }
  lassign [group_centre $drivers] anchor_x anchor_y
  lassign [group_centre $cells] x y
  set distance [expr {hypot($x - $anchor_x, $y - $anchor_y) / $dbu}]
  lappend notes [format "%s %.2f um" $group $distance]
  if {$distance > $skip_limit} {
    fault [format "anchored group %s is %.2f um from the %d drivers of %s, over %.1f um" \
      $group $distance [llength $drivers] $patterns $skip_limit]
  }
  foreach {kind pattern} {NAND2 {^NAND2x} NOR2 {^NOR2x}} {
    set count [llength [lmap inst $cells {
      if {[regexp $pattern [[$inst getMaster] getName]]} { set inst } else { continue }
    }]]
    if {$count < $minimum} {
      fault "anchored group $group holds $count $kind, needs $minimum"
    }
  }
}
set skip_note [format "%s  (limit %.1f um)" [join $notes ", "] $skip_limit]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
puts ""
puts "Spare groups of $level"
puts ""
puts [format "  %-6s %5s %5s %9s   %-18s %s" group cells used "area um2" "centre um" state]
foreach group [lsort -dictionary [dict keys $groups]] {
  set cells [dict get $groups $group]
  set area 0.0
  set listed 0
  foreach inst $cells {
    set area [expr {$area + [cell_area $inst]}]
    incr listed [dict exists $used [$inst getName]]
  }
  lassign [group_centre $cells] x y
  set state [expr {[dict exists $free_groups $group] ? "free" : "not whole"}]
  puts [format "  %-6s %5d %5d %9.2f   %-18s %s" $group [llength $cells] $listed $area \
    [format "(%.2f, %.2f)" [expr {$x / $dbu}] [expr {$y / $dbu}]] $state]
}
puts ""
puts [format "  %-22s %s" groups [dict size $groups]]
if {[llength $engines]} {
  puts [format "  %-22s %s" "engine groups" "$engine_groups in [llength $engines] engines"]
}
puts [format "  %-22s %d" "free groups" [dict size $free_groups]]
if {$used_list ne ""} {
  puts [format "  %-22s %s" "used list" $used_list]
}
puts [format "  %-22s %d listed, %d rewired, %.2f um2" "used spares" [dict size $used] $rewired $used_area]
puts [format "  %-22s %d" "spare cells" $spare_count]
puts [format "  %-22s %.2f um2" "spare area" $spare_area]
puts [format "  %-22s %.2f um2  (standard cells, spares included, without taps, fillers, decaps)" "cell area" $cell_area]
puts [format "  %-22s %.2f %%" "spare share" $share]
puts [format "  %-22s %.2f %%  (limit %.1f %%)" "free share" $free_share $share_limit]
foreach box $keepouts {
  puts [format "  %-22s %s" keep-out [box_text $box]]
}
puts [format "  %-22s %d on the grid, %d on the keep-outs' edges" "sampling points" \
  [expr {[llength $points] / 2 - $edge_points}] $edge_points]
puts [format "  %-22s %.2f um at (%.2f, %.2f) from a free group  (limit %.1f um)" "worst distance" $worst $worst_x $worst_y $reach_limit]
if {[llength $left_out]} {
  puts [format "  %-22s %d points left out, worst %.2f um at (%.2f, %.2f)" "inside the keep-outs" \
    [expr {[llength $left_out] / 2}] $inner_worst $inner_x $inner_y]
}
if {$skip_note ne ""} {
  puts [format "  %-22s %s" "anchored groups" $skip_note]
}
puts ""

if {[llength $faults]} {
  puts "SPARES FAIL: [join $faults {; }]"
  exit 1
}
puts "SPARES PASS"
