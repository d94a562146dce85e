# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# ============================================================================

# Run in the flow's environment (make RUN_SCRIPT=... run), which gives the
# level's settings. CHECK_ODB, CHECK_FLOORPLAN_ODB and, at the top,
# CHECK_ENGINE_ODB can point at other databases. Exits 1 on the first run
# that finds a fault.

set results   $::env(RESULTS_DIR)
set placed    [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb"}]
set level     $::env(DESIGN_NAME)
set target    $::env(GUSTO_UTILIZATION)
set tolerance 0.05
set faults    {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

read_db $placed
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# Synthesized cells and macros over the core less the keep-out, as the
# floorplan database holds them before taps and repair. At the top each
# engine counts with its own cells and SRAMs, which its abstract hides, and
# the top's core is taken whole.
proc content_area {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu   [$block getDbUnitsPerMicron]
  set area 0.0
  set engines 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "gusto_engine"} {
      incr engines
    } elseif {![string match TAPCELL* [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} {
      set blocked [expr {$blocked + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
  }
  odb::dbDatabase_destroy $db
  return [list $area $engines $core_area $blocked]
}

set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$results/2_1_floorplan.odb"}]
lassign [content_area $floorplan_odb] level_area engine_count floorplan_core blocked_area
set engine_area 0.0
if {$engine_count} {
  set engine_odb [expr {[info exists ::env(ENGINE_RESULT)] ? "$::env(ENGINE_RESULT)/2_1_floorplan.odb" : ""}]
  if {![file exists $engine_odb]} {
    fault "engine floorplan database '$engine_odb' is missing, so the top's utilization can't be measured"
  } else {
    set engine_area [expr {$engine_count * [lindex [content_area $engine_odb] 0]}]
  }
}
set utilization [expr {($level_area + $engine_area) / ($floorplan_core - $blocked_area)}]
puts [format "utilization  %.3f  (level %.1f um2, engines %.1f um2, core %.1f um2 less %.1f um2 blocked)" \
  $utilization $level_area $engine_area $floorplan_core $blocked_area]
if {abs($utilization - $target) > $tolerance} {
  fault [format "utilization %.3f is not within %.2f of %.2f" $utilization $tolerance $target]
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fault "macro [$inst getName] is $orient, only R0 and MY are allowed"
  }
}
if {$level eq "gusto_engine"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [$inst getOrient] ne "R0"} {
      fault "the 128x64 SRAM [$inst getName] is [$inst getOrient], its pins must face west (R0)"
    }
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side {bterm die} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
  }
  return unplaced
}

proc expected_side {level name} {
  if {$level eq "gusto_engine"} { return top }
  if {[string match s_axis_* $name]} { return left }
  if {[string match ev_* $name]} { return right }
  return top
}

set pins_checked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side [pin_side $bterm $die]
  set want [expected_side $level [$bterm getName]]
  if {$side ne $want} {
    fault "pin [$bterm getName] is on the $side edge, expected $want"
  }
  incr pins_checked
}
puts "pins         $pins_checked checked"

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The 30 x 30 um keep-out lies in each engine, as its one placement blockage
# with obstructions on M1 to M4. The top has none of its own. It reads the
# keep-out from the engine's database (CHECK_ENGINE_ODB, or the engine's
# floorplan), because the engine's abstract blocks its whole outline.
set keepout_layers {M1 M2 M3 M4}
set keepout_size   30.0

proc box_text {x1 y1 x2 y2} {
  return [format "(%.3f, %.3f) to (%.3f, %.3f) um" [um $x1] [um $y1] [um $x2] [um $y2]]
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Shapes of the level on the keep-out layers that enter the box, as
# {kind layer owner}. Obstructions are not counted, as they mark the box.
proc shapes_in {block x1 y1 x2 y2} {
  global keepout_layers
  set found {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {![overlaps $shape $x1 $y1 $x2 $y2]} continue
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend found [list via [via_layers $via] [$net getName]]
          } else {
            lappend found [list wire [[$shape getTechLayer] getName] [$net getName]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![overlaps $shape $x1 $y1 $x2 $y2]} continue
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          lappend found [list supply [via_layers $via] [$net getName]]
        } else {
          lappend found [list supply [[$shape getTechLayer] getName] [$net getName]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {![overlaps $pin_box $x1 $y1 $x2 $y2]} continue
        set layer [$pin_box getTechLayer]
        if {$layer ne "NULL"} { lappend found [list pin [$layer getName] [$bterm getName]] }
      }
    }
  }
  set entering {}
  foreach item $found {
    lassign $item kind layer_names owner
    foreach layer_name $layer_names {
      if {$layer_name in $keepout_layers} {
        lappend entering [list $kind $layer_name $owner]
        break
      }
    }
  }
  return $entering
}

# Cells and shapes of the level that enter the box. The engines of the top
# are left out, since they carry the keep-out.
proc check_keepout_content {block x1 y1 x2 y2 label} {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gusto_engine"} continue
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend intruders [$inst getName]
    }
  }
  foreach name [lrange $intruders 0 9] {
    fault "instance $name lies in $label"
  }
  if {[llength $intruders] > 10} {
    fault "[expr {[llength $intruders] - 10}] more instances lie in $label"
  }
  set shapes [shapes_in $block $x1 $y1 $x2 $y2]
  set reported {}
  foreach shape $shapes {
    lassign $shape kind layer_name owner
    if {"$kind $layer_name" in $reported} continue
    lappend reported "$kind $layer_name"
    set count [llength [lsearch -all -exact -index 0 [lsearch -all -inline -exact -index 1 $shapes $layer_name] $kind]]
    fault "$count $kind shapes on $layer_name enter $label, such as $owner"
  }
  puts [format "             %d instances, %d shapes on M1 to M4" [llength $intruders] [llength $shapes]]
}

if {$level eq "gusto_engine"} {
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    fault "expected one placement blockage for the keep-out, found [llength $blockages]"
  }
  foreach blockage $blockages {
    set box [$blockage getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    puts "keep-out     [box_text $x1 $y1 $x2 $y2]"
    if {[$blockage isSoft]} {
      fault "the keep-out's placement blockage is soft"
    }
    if {abs([um [expr {$x2 - $x1}]] - $keepout_size) > 0.1 || abs([um [expr {$y2 - $y1}]] - $keepout_size) > 0.1} {
      fault [format "keep-out is %.3f x %.3f um, not 30 x 30 um" [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
    }
    if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || 2 * $y2 > [$core yMin] + [$core yMax]} {
      fault "keep-out [box_text $x1 $y1 $x2 $y2] is not in the south half of the block"
    }

    set covered {}
    foreach obstruction [$block getObstructions] {
      set obs_box [$obstruction getBBox]
      if {[$obstruction getInstance] ne "NULL"} continue
      if {[$obs_box xMin] <= $x1 && [$obs_box yMin] <= $y1 && [$obs_box xMax] >= $x2 && [$obs_box yMax] >= $y2} {
        lappend covered [[$obs_box getTechLayer] getName]
      }
    }
    foreach layer_name $keepout_layers {
      if {$layer_name ni $covered} {
        fault "keep-out has no routing blockage on $layer_name"
      }
    }

    # Legalization places cells on rows only, so no row may reach in
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
        fault "row [$row getName] reaches into the keep-out"
      }
    }
    check_keepout_content $block $x1 $y1 $x2 $y2 "the keep-out"
  }
}

# Each engine's keep-out is carried into the top by the instance's place
# and orientation.
proc engine_keepout {path} {
  if {![file isfile $path]} {
    fault "engine database '$path' is missing, so the engines' keep-outs can't be found"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set engine_block [[$db getChip] getBlock]
  set die [$engine_block getDieArea]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) / [$engine_block getDbUnitsPerMicron]}]
  set boxes {}
  foreach blockage [$engine_block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [lmap value [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                                    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]] {
      expr {round($value * $scale)}
    }]
  }
  set size [list [expr {round([$die dx] * $scale)}] [expr {round([$die dy] * $scale)}]]
  odb::dbDatabase_destroy $db
  if {[llength $boxes] != 1} {
    fault "engine database $path holds [llength $boxes] placement blockages, expected the keep-out alone"
    return ""
  }
  return [list $size [lindex $boxes 0]]
}

proc place_box {inst x1 y1 x2 y2} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0   { return [list [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]] }
    MY   { return [list [expr {[$box xMax] - $x2}] [expr {[$box yMin] + $y1}] [expr {[$box xMax] - $x1}] [expr {[$box yMin] + $y2}]] }
    MX   { return [list [expr {[$box xMin] + $x1}] [expr {[$box yMax] - $y2}] [expr {[$box xMin] + $x2}] [expr {[$box yMax] - $y1}]] }
    R180 { return [list [expr {[$box xMax] - $x2}] [expr {[$box yMax] - $y2}] [expr {[$box xMax] - $x1}] [expr {[$box yMax] - $y1}]] }
  }
  return ""
}

if {$level eq "gusto_dpi"} {
  if {[info exists ::env(CHECK_ENGINE_ODB)]} {
    set engine_database $::env(CHECK_ENGINE_ODB)
  } elseif {[info exists ::env(ENGINE_RESULT)]} {
    set engine_database $::env(ENGINE_RESULT)/2_1_floorplan.odb
  } else {
    set engine_database ""
  }
  set engines [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gusto_engine"} { set inst } else { continue }
  }]
  if {[$block findInst u_engine0] eq "NULL" || [llength $engines] != 2} {
    fault "expected the engines u_engine0 and u_engine1, found [llength $engines] engines"
  }
  set engine_keepout [engine_keepout $engine_database]
  if {$engine_keepout ne ""} {
    lassign $engine_keepout engine_size local_box
    puts "engine       $engine_database, keep-out [box_text {*}$local_box] in the engine"
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    foreach inst $engines {
      set master [$inst getMaster]
      if {$engine_size ne [list [$master getWidth] [$master getHeight]]} {
        fault "engine database $engine_database is [um [lindex $engine_size 0]] x [um [lindex $engine_size 1]] um, the engine in the top is [um [$master getWidth]] x [um [$master getHeight]] um"
        continue
      }
      set placed_box [place_box $inst {*}$local_box]
      if {$placed_box eq ""} {
        fault "engine [$inst getName] is [$inst getOrient], so its keep-out can't be placed"
        continue
      }
      lassign $placed_box x1 y1 x2 y2
      puts "keep-out     [box_text $x1 $y1 $x2 $y2] in [$inst getName]"
      if {abs([um [expr {$x2 - $x1}]] - $keepout_size) > 0.1 || abs([um [expr {$y2 - $y1}]] - $keepout_size) > 0.1} {
        fault [format "keep-out of %s is %.3f x %.3f um, not 30 x 30 um" [$inst getName] [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]]]
      }
      if {$y2 > $centre_y || $y1 < [$core yMin] || $x1 < [$core xMin] || $x2 > [$core xMax]} {
        fault "keep-out of [$inst getName] at [box_text $x1 $y1 $x2 $y2] is not in the south half of the core"
      }
      if {$centre_x >= $x1 && $centre_x <= $x2 && $centre_y >= $y1 && $centre_y <= $y2} {
        fault "keep-out of [$inst getName] at [box_text $x1 $y1 $x2 $y2] covers the core's center"
      }
      check_keepout_content $block $x1 $y1 $x2 $y2 "the keep-out of [$inst getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_signal_layer $::env(MAX_ROUTING_LAYER)
if {$top_signal_layer ne "M7"} {
  fault "the flow routes signals up to $top_signal_layer, the limit is M7"
}
set limit_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        fault "signal pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops and chains
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow common scan_util.tcl]
set ::scan_port_registers [handshake_port_registers $block]

set scan_flops {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
    continue
  }
  set reason [scan_exclusion $inst]
  if {$reason eq ""} {
    fault "flop [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
  }
}

# Each chain is followed from its scan input port through SI and QN to its
# scan output port. Buffers that repair put on the way are passed, up to 16
# in a row, because the top's scan outputs cross the band through 6 to 11.
proc next_on_chain {start} {
  set loads {}
  set frontier [list $start]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} { lappend loads [list flop $inst] }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { lappend loads [list block $iterm] }
        if {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port $bterm] }
      }
    }
    set frontier $next
  }
  return $loads
}

set chained [dict create]
set chain_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set end ""
  set domain ""
  for {set step 0} {$step < 100000} {incr step} {
    set loads [next_on_chain $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    if {[llength $flops] > 1} {
      fault "chain $chain forks at net [$net getName]"
      break
    }
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {[dict exists $chained [$inst getName]]} {
        fault "flop [$inst getName] is on two chains or a loop"
        break
      }
      dict set chained [$inst getName] $chain
      set clock [clock_source $inst]
      if {$domain eq ""} { set domain $clock }
      if {$clock ne $domain} {
        fault "chain $chain mixes clocks $domain and $clock"
      }
      incr length
      set net [[$inst findITerm QN] getNet]
      continue
    }
    set ports [lsearch -all -inline -index 0 $loads port]
    set blocks [lsearch -all -inline -index 0 $loads block]
    if {[llength $ports]} { set end [[lindex $ports 0 1] getName]; break }
    if {[llength $blocks]} { set end "[[[lindex $blocks 0 1] getInst] getName]/[[[lindex $blocks 0 1] getMTerm] getName]"; break }
    break
  }
  if {$end eq "" && $length > 0} {
    fault "chain $chain from $name does not reach a scan output"
  } elseif {$end ne "" && $length > 0 && $end ne "scan_out\[$chain\]"} {
    fault "chain $chain from $name ends at $end"
  }
  if {$length > 0} {
    puts "chain $chain      $length flops on $domain, ends at $end"
    incr chain_count
  }
}
foreach inst $scan_flops {
  if {![dict exists $chained [$inst getName]]} {
    fault "scan flop [$inst getName] is on no chain"
  }
  set enable_driver [net_driver [[$inst findITerm SE] getNet]]
  set enable_source ""
  while {$enable_driver ne ""} {
    lassign $enable_driver kind object
    if {$kind eq "port"} { set enable_source [$object getName]; break }
    set cell [$object getInst]
    if {![is_pass_cell $cell]} break
    set enable_driver [net_driver [[$cell findITerm A] getNet]]
  }
  if {$enable_source ne "scan_en"} {
    fault "scan flop [$inst getName] has its SE off scan_en"
  }
}
set expected_chains 4
if {$chain_count != $expected_chains} {
  fault "found $chain_count stitched chains, expected $expected_chains"
}
puts "scan         [llength $scan_flops] scan flops on $chain_count chains"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
  puts "FLOORPLAN CHECK FAIL: [llength $faults] faults in $placed"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $placed"
