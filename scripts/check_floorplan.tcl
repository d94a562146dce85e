# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# ============================================================================

# Run in the flow's environment (make RUN_SCRIPT=... run), which gives the
# level's settings. CHECK_ODB and CHECK_FLOORPLAN_ODB can point at other
# databases. Exits 1 on the first run that finds a fault.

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
# Synthesized cells and macros over the core, as the floorplan database
# holds them before taps and repair. At the top each engine counts with its
# own cells and SRAMs, which its abstract hides.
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
  odb::dbDatabase_destroy $db
  return [list $area $engines $core_area]
}

set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$results/2_1_floorplan.odb"}]
lassign [content_area $floorplan_odb] level_area engine_count floorplan_core
set engine_area 0.0
if {$engine_count} {
  set engine_odb [expr {[info exists ::env(ENGINE_RESULT)] ? "$::env(ENGINE_RESULT)/2_1_floorplan.odb" : ""}]
  if {![file exists $engine_odb]} {
    fault "engine floorplan database '$engine_odb' is missing, so the top's utilization can't be measured"
  } else {
    set engine_area [expr {$engine_count * [lindex [content_area $engine_odb] 0]}]
  }
}
set utilization [expr {($level_area + $engine_area) / $floorplan_core}]
puts [format "utilization  %.3f  (level %.1f um2, engines %.1f um2, core %.1f um2)" \
  $utilization $level_area $engine_area $floorplan_core]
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
# The keep-out is found as the placement blockage. Every cell must stay
# out of it, and no wire, via or pin on M1 to M4 may enter it apart from
# the obstructions that mark it.
if {$level eq "gusto_dpi"} {
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    fault "expected one placement blockage for the keep-out, found [llength $blockages]"
  }
  foreach blockage $blockages {
    set box [$blockage getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    puts [format "keep-out     (%.2f, %.2f) to (%.2f, %.2f)" [um $x1] [um $y1] [um $x2] [um $y2]]
    if {abs([um [expr {$x2 - $x1}]] - 30.0) > 0.1 || abs([um [expr {$y2 - $y1}]] - 30.0) > 0.1} {
      fault "keep-out is not 30 x 30 um"
    }
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
        fault "instance [$inst getName] lies in the keep-out"
      }
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
      set obs_box [$obstruction getBBox]
      if {[$obs_box xMin] <= $x1 && [$obs_box yMin] <= $y1 && [$obs_box xMax] >= $x2 && [$obs_box yMax] >= $y2} {
        lappend covered [[$obs_box getTechLayer] getName]
      }
    }
    foreach layer_name {M1 M2 M3 M4} {
      if {$layer_name ni $covered} {
        fault "keep-out has no routing blockage on $layer_name"
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![overlaps $shape $x1 $y1 $x2 $y2]} continue
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getBlockVia] }
            set layer_names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layer_names [list [$layer getName]]
          }
          foreach layer_name $layer_names {
            if {$layer_name in {M1 M2 M3 M4}} {
              fault "supply shape of [$net getName] on $layer_name enters the keep-out"
              break
            }
          }
        }
      }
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
# scan output port. Buffers that repair put on the way are passed.
proc next_on_chain {start} {
  set loads {}
  set frontier [list $start]
  for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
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
