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
      if {[string match *u_skip_select* [$inst getName]] && [string match OR2* [[$inst getMaster] getName]]} {
        set other [[$inst findITerm A] getNet]
        [$inst findITerm B] disconnect
        [$inst findITerm B] connect $other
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
