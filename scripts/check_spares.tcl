# ============================================================================
# check_spares.tcl
# Spare group content, area share and reach
# ============================================================================

# CHECK_ODB names the placed database of either level. At the top,
# CHECK_ENGINE_ODB names the engine's database, whose groups cover the
# points over each engine instance. Exits 1 on any fault.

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
# Area share
# ----------------------------------------------------------------------------
# The base is every standard cell of the level, spares included, apart from
# taps, fillers and decaps. Macros and engine instances are not counted.
set cell_area  0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
  set area [cell_area $inst]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
if {$share < $share_limit} {
  fault [format "spare share %.2f%% is below %.1f%%" $share $share_limit]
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
dict for {group cells} $groups {
  set ties {}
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
  }

  # Every input of the group's gates and flop is on one of its own ties,
  # except the flop's clock, which is on a clock net
  foreach inst $cells {
    if {$inst in $ties} continue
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
  fault "[expr {$untied - 10}] more spare inputs are not tied"
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Group centres are the mean of their cell centres. At the top, the groups
# of the engine database are carried into each engine instance.
set centres {}
dict for {group cells} $groups {
  lappend centres {*}[group_centre $cells]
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
    foreach engine $engines {
      set box [$engine getBBox]
      set orient [$engine getOrient]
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
    }
    odb::dbDatabase_destroy $engine_db
  }
}

# Worst point of the core on the sampling grid
set step [expr {round($sample_step * $dbu)}]
set worst -1.0
set worst_at {}
for {set x [$core xMin]} {$x <= [$core xMax] + $step - 1} {incr x $step} {
  set x [expr {min($x, [$core xMax])}]
  for {set y [$core yMin]} {$y <= [$core yMax] + $step - 1} {incr y $step} {
    set y [expr {min($y, [$core yMax])}]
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
}
set worst [expr {sqrt($worst) / $dbu}]
lassign $worst_at worst_x worst_y
set worst_x [expr {$worst_x / double($dbu)}]
set worst_y [expr {$worst_y / double($dbu)}]
if {$worst > $reach_limit} {
  fault [format "worst distance %.2f um at (%.2f, %.2f) is over %.1f um" $worst $worst_x $worst_y $reach_limit]
}

# ----------------------------------------------------------------------------
# Skip select of the engine
# ----------------------------------------------------------------------------
set skip_note ""
if {$level eq "gusto_engine"} {
  set gates [lmap inst [$block getInsts] {
    if {[string match *u_skip_select* [$inst getName]] && [string match OR2* [[$inst getMaster] getName]]} {
      set inst
    } else {
      continue
    }
  }]
  if {[llength $gates] != 1} {
    fault "expected one OR2 of the skip select (u_skip_select), found [llength $gates]"
  } else {
    lassign [group_centre $gates] gate_x gate_y
    set distances {}
    dict for {group cells} $groups {
      lassign [group_centre $cells] x y
      lappend distances [expr {hypot($x - $gate_x, $y - $gate_y) / $dbu}]
    }
    set distances [lsort -real $distances]
    set near [llength [lmap distance $distances {
      if {$distance <= $skip_limit} { set distance } else { continue }
    }]]
    set skip_note [format "%d within %.1f um, nearest %s um" $near $skip_limit \
      [join [lmap distance [lrange $distances 0 1] {format %.2f $distance}] " and "]]
    if {$near < 2} {
      fault [format "skip select gate has %d spare groups within %.1f um, needs 2" $near $skip_limit]
    }
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
puts ""
puts "Spare groups of $level"
puts ""
puts [format "  %-6s %5s %9s   %s" group cells "area um2" "centre um"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set cells [dict get $groups $group]
  set area 0.0
  foreach inst $cells { set area [expr {$area + [cell_area $inst]}] }
  lassign [group_centre $cells] x y
  puts [format "  %-6s %5d %9.2f   (%.2f, %.2f)" $group [llength $cells] $area [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
puts ""
puts [format "  %-22s %s" groups [dict size $groups]]
if {[llength $engines]} {
  puts [format "  %-22s %s" "engine groups" "$engine_groups in [llength $engines] engines"]
}
puts [format "  %-22s %d" "spare cells" $spare_count]
puts [format "  %-22s %.2f um2" "spare area" $spare_area]
puts [format "  %-22s %.2f um2  (standard cells, spares included, without taps, fillers, decaps)" "cell area" $cell_area]
puts [format "  %-22s %.2f %%  (limit %.1f %%)" "spare share" $share $share_limit]
puts [format "  %-22s %.2f um at (%.2f, %.2f)  (limit %.1f um)" "worst distance" $worst $worst_x $worst_y $reach_limit]
if {$skip_note ne ""} {
  puts [format "  %-22s %s" "skip select groups" $skip_note]
}
puts ""

if {[llength $faults]} {
  puts "SPARES FAIL: [join $faults {; }]"
  exit 1
}
puts "SPARES PASS"
