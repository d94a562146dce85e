# ============================================================================
# plant_fault.tcl
# Plants one layout fault in a copy of a database
# ============================================================================

set block [ord::get_db_block]
set fault $::env(PLANT_FAULT)

proc first_macro {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { return $inst }
  }
}

# The engine's keep-out, or at the top the one inside the named engine,
# 10 um inside its south-west corner
proc keepout_box {block {engine_name ""}} {
  if {$engine_name eq ""} {
    set box [[lindex [$block getBlockages] 0] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set box [[$block findInst $engine_name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$box xMin] + 10 * $dbu}] [expr {[$box yMin] + 10 * $dbu}] \
               [expr {[$box xMin] + 40 * $dbu}] [expr {[$box yMin] + 40 * $dbu}]]
}

# A buffer that is not a spare moves into the middle of the box
proc move_into {block box} {
  lassign $box x1 y1 x2 y2
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} break
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# A signal wire on M2 with a via up to M3, both in the box
proc wire_into {block box} {
  lassign $box x1 y1 x2 y2
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create [odb::dbNet_create $block planted_wire]]
  set encoder [odb::dbWireEncoder]
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M2] ROUTED
  $encoder addPoint [expr {$x1 - 2000}] $y
  $encoder addPoint $x $y
  $encoder addTechVia [$tech findVia VIA23]
  $encoder addPoint $x [expr {$y + 4000}]
  $encoder end
}

# An M3 supply stripe across the box
proc stripe_across {block box} {
  lassign $box x1 y1 x2 y2
  set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
  set y [expr {($y1 + $y2) / 2}]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] [expr {$x1 - 2000}] $y [expr {$x2 + 2000}] [expr {$y + 500}] STRIPE
}

switch $fault {
  macro_orientation {
    set macro [first_macro $block]
    $macro setPlacementStatus PLACED
    $macro setOrient R180
  }
  macro_overlap {
    set macros [lmap inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { set inst } else { continue }
    }]
    set target [[lindex $macros 1] getBBox]
    [lindex $macros 0] setPlacementStatus PLACED
    [lindex $macros 0] setLocation [$target xMin] [$target yMin]
  }
  pin_side {
    set bterm [$block findBTerm in_valid]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set die [$block getDieArea]
    set bpin [odb::dbBPin_create $bterm]
    set layer [[ord::get_db_tech] findLayer M5]
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + 24}] [expr {[$die yMin] + 200}]
    $bpin setPlacementStatus FIRM
  }
  broken_chain {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_in [$inst findITerm SI]
        set net [$scan_in getNet]
        $scan_in disconnect
        $scan_in connect [[$inst findITerm QN] getNet]
        break
      }
    }
  }
  supply_pin {
    foreach inst [$block getInsts] {
      # spares are dont_touch, so a logic NAND2 is taken
      if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  supply_grid {
    foreach swire [[$block findNet VDD] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
          odb::dbSBox_destroy $shape
        }
      }
    }
  }
  tied_gate {
    foreach inst [$block getInsts] {
      if {![string match *u_skip_select* [$inst getName]] || [string match BUF* [[$inst getMaster] getName]]} continue
      set inputs [lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
      }]
      foreach iterm $inputs {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
        foreach other $inputs {
          if {$other ne $iterm} {
            set net [$other getNet]
            $iterm disconnect
            $iterm connect $net
            break
          }
        }
      }
    }
  }
  any_flag {
    foreach inst [$block getInsts] {
      if {[string match *source_any_flag* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  keepout_cell {
    move_into $block [keepout_box $block]
  }
  keepout_wire {
    wire_into $block [keepout_box $block]
  }
  keepout_supply {
    stripe_across $block [keepout_box $block]
  }
  keepout_missing {
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
  }
  keepout_north {
    # The keep-out moves to 120 um above the engine's south edge
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    lassign [keepout_box $block] x1 y1 x2 y2
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
    set y1 [expr {[$die yMin] + 120 * $dbu}]
    odb::dbBlockage_create $block $x1 $y1 $x2 [expr {$y1 + 30 * $dbu}]
  }
  top_keepout_cell {
    move_into $block [keepout_box $block u_engine0]
  }
  top_keepout_wire {
    wire_into $block [keepout_box $block u_engine1]
  }
  top_keepout_supply {
    stripe_across $block [keepout_box $block u_engine0]
  }
  engine_centred {
    # Engine 0 moves so that its keep-out's middle, 25 um from its corner,
    # lands on the middle of the core
    set core [$block getCoreArea]
    set offset [expr {25 * [$block getDbUnitsPerMicron]}]
    set engine [$block findInst u_engine0]
    $engine setPlacementStatus PLACED
    $engine setLocation [expr {([$core xMin] + [$core xMax]) / 2 - $offset}] [expr {([$core yMin] + [$core yMax]) / 2 - $offset}]
  }
  utilization {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { odb::dbInst_destroy $inst }
    }
  }
  default {
    error "unknown fault $fault"
  }
}
write_db $::env(PLANT_OUTPUT)
