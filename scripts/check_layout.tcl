# ============================================================================
# check_layout.tcl
# Layout targets of a routed level
# ============================================================================

# Run as: openroad -no_init -exit -threads 4 scripts/check_layout.tcl, with
# CHECK_ODB, CHECK_CORNER (SS or FF), CHECK_SDC, CHECK_SPEF and, at the top,
# ENGINE_LIB and CHECK_ENGINE_ODB set. CHECK_SKEW_PS gives the register skew
# bound.

set faults {}
set failed_parts {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

proc verdict {} {
  global faults failed_parts
  if {[llength $faults]} {
    puts "LAYOUT FAIL: [llength $faults] faults in [expr {[llength $failed_parts] ? [join $failed_parts {, }] : {setup}}]"
    exit 1
  }
  puts "LAYOUT PASS"
  exit 0
}

# Each part reports its own verdict, and an error inside it counts as a fault
proc part {name body} {
  global faults failed_parts
  puts "\n[string repeat - 76]\n$name\n[string repeat - 76]"
  set before [llength $faults]
  if {[catch {uplevel #0 $body} message]} {
    fault "$name could not run: $message"
  }
  if {[llength $faults] > $before} {
    lappend failed_parts $name
    puts "$name: FAIL"
  } else {
    puts "$name: PASS"
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um2 {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Fillers and decaps only fill the rows, and taps carry no logic either
proc is_fill {master} {
  set name [$master getName]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match -nocase FILLER* $name] ||
                [string match -nocase DECAP* $name]}]
}

proc is_physical_only {master} {
  return [expr {[is_fill $master] || [$master getType] eq "CORE_WELLTAP" ||
                [string match -nocase *TAPCELL* [$master getName]]}]
}

proc is_macro {master} {
  return [expr {[$master isBlock] || [string match fakeram7_* [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  fault "no database: CHECK_ODB is '[expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : {}}]'"
  verdict
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  fault "database $::env(CHECK_ODB) can't be read: $message"
  verdict
}
set block [ord::get_db_block]
set level [$block getName]
puts "layout       $::env(CHECK_ODB)"
puts "level        $level"
if {$level ni {gusto_engine gusto_dpi}} {
  fault "top cell $level is neither gusto_engine nor gusto_dpi"
  verdict
}
set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
part "SLVT share" {
  set slvt_limit 0.28
  set vt_counts [dict create R 0 L 0 SL 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_macro $master] || [is_physical_only $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr vt_counts $vt
    } else {
      lappend unknown [$master getName]
    }
  }
  if {[llength $unknown]} {
    fault "[llength $unknown] cells have no R, L or SL threshold, such as [lindex [lsort -unique $unknown] 0]"
  }
  set logic_cells [expr {[dict get $vt_counts R] + [dict get $vt_counts L] + [dict get $vt_counts SL]}]
  if {$logic_cells == 0} {
    fault "no standard cells found"
  } else {
    set slvt_share [expr {double([dict get $vt_counts SL]) / $logic_cells}]
    foreach vt {R L SL} {
      puts [format "  %-10s %8d" $vt [dict get $vt_counts $vt]]
    }
    puts [format "  %-10s %8d" total $logic_cells]
    puts [format "  %-10s %8.1f %%  (limit %.0f %%)" "SLVT share" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
    if {$slvt_share > $slvt_limit} {
      fault [format "SLVT share %.1f %% is above %.0f %%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The starting utilization (synthesized cells and macros) is judged on the
# floorplan, so the final figure is only reported here. The 80% routability
# bound is held on the cell density of the core that macros and placement
# blockages leave free, because the outlines of the two engines alone cover
# 89% of the top's core.
part "Utilization" {
  set density_limit 0.80
  set cell_area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_macro $master]} {
      set macro_area [expr {$macro_area + [um2 [$inst getBBox]]}]
    } elseif {![is_fill $master]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set blocked_area 0.0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set blocked_area [expr {$blocked_area + [um2 [$blockage getBBox]]}]
    }
  }
  set core_area [um2 $core]
  set free_area [expr {$core_area - $macro_area - $blocked_area}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  if {$free_area <= 0} {
    error "macros and blockages cover the whole core"
  }
  set density [expr {$cell_area / $free_area}]
  puts [format "  %-22s %10.1f um2" "core" $core_area]
  puts [format "  %-22s %10.1f um2" "standard cells" $cell_area]
  puts [format "  %-22s %10.1f um2" "macros" $macro_area]
  puts [format "  %-22s %10.1f um2" "placement blockages" $blocked_area]
  puts [format "  %-22s %10.1f %%" "utilization" [expr {100 * $utilization}]]
  puts [format "  %-22s %10.1f %%  (limit %.0f %%)" "cell density" [expr {100 * $density}] [expr {100 * $density_limit}]]
  if {$density > $density_limit} {
    fault [format "cell density %.1f %% of the free core is above %.0f %%" [expr {100 * $density}] [expr {100 * $density_limit}]]
  }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The 30 x 30 um keep-out lies in each engine as its one placement blockage,
# with obstructions on M1 to M4 that are not counted as shapes. The top
# carries each engine's keep-out over from the engine's database
# (CHECK_ENGINE_ODB) by the instance's place and orientation.
set keepout_layers {M1 M2 M3 M4}
set keepout_size   30.0

proc box_text {box} {
  lassign $box x1 y1 x2 y2
  return [format "(%.3f, %.3f) to (%.3f, %.3f) um" [um $x1] [um $y1] [um $x2] [um $y2]]
}

proc check_size {box label} {
  global keepout_size
  lassign $box x1 y1 x2 y2
  set width  [um [expr {$x2 - $x1}]]
  set height [um [expr {$y2 - $y1}]]
  if {abs($width - $keepout_size) > 0.1 || abs($height - $keepout_size) > 0.1} {
    fault [format "%s is %.3f x %.3f um, the keep-out is 30 x 30 um" $label $width $height]
  }
}

# Counts one shape on each keep-out layer that it touches
proc count_shape {kind layer_names owner} {
  global counts examples keepout_layers
  foreach layer_name [lsort -unique $layer_names] {
    if {$layer_name ni $keepout_layers} continue
    dict set counts $layer_name $kind [expr {[dict get $counts $layer_name $kind] + 1}]
    if {![dict exists $examples $layer_name,$kind]} { dict set examples $layer_name,$kind $owner }
  }
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Instances and shapes of the level in the box. Engine instances are
# passed, as they carry the keep-out.
proc check_content {box label} {
  global block keepout_layers counts examples
  lassign $box x1 y1 x2 y2

  # Instances
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gusto_engine"} continue
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend intruders [$inst getName]
    }
  }
  puts [format "  %-13s %6d" instances [llength $intruders]]
  foreach name [lrange $intruders 0 9] {
    fault "instance $name lies in $label"
  }
  if {[llength $intruders] > 10} {
    fault "[expr {[llength $intruders] - 10}] more instances lie in $label"
  }

  # Shapes by layer and kind
  set counts [dict create]
  set examples [dict create]
  foreach layer_name $keepout_layers {
    foreach kind {signal via supply pin fill} { dict set counts $layer_name $kind 0 }
  }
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
            count_shape via [via_layers $via] [$net getName]
          } else {
            count_shape signal [list [[$shape getTechLayer] getName]] [$net getName]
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
          count_shape supply [via_layers $via] [$net getName]
        } else {
          count_shape supply [list [[$shape getTechLayer] getName]] [$net getName]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {![overlaps $pin_box $x1 $y1 $x2 $y2]} continue
        set layer [$pin_box getTechLayer]
        if {$layer ne "NULL"} { count_shape pin [list [$layer getName]] [$bterm getName] }
      }
    }
  }
  set fill_box [odb::Rect]
  foreach fill [$block getFills] {
    $fill getRect $fill_box
    if {[overlaps $fill_box $x1 $y1 $x2 $y2]} {
      count_shape fill [list [[$fill getTechLayer] getName]] "metal fill"
    }
  }

  puts [format "  %-13s %6s %6s %6s %6s %6s" layer signal via supply pin fill]
  foreach layer_name $keepout_layers {
    set row [dict get $counts $layer_name]
    puts [format "  %-13s %6d %6d %6d %6d %6d" $layer_name \
      [dict get $row signal] [dict get $row via] [dict get $row supply] [dict get $row pin] [dict get $row fill]]
    dict for {kind count} $row {
      if {$count} {
        fault "$count $kind shapes on $layer_name enter $label, such as [dict get $examples $layer_name,$kind]"
      }
    }
  }
}

# The engine's keep-out as {x1 y1 x2 y2} from its die corner, and its size,
# in the top's units
proc engine_keepout {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    error "engine database $path can't be read: $message"
  }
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
  return [list $size $boxes]
}

proc place_box {inst box} {
  lassign $box x1 y1 x2 y2
  set outline [$inst getBBox]
  set left   [$outline xMin]
  set bottom [$outline yMin]
  set right  [$outline xMax]
  set top    [$outline yMax]
  switch [$inst getOrient] {
    R0   { return [list [expr {$left + $x1}]  [expr {$bottom + $y1}] [expr {$left + $x2}]  [expr {$bottom + $y2}]] }
    MY   { return [list [expr {$right - $x2}] [expr {$bottom + $y1}] [expr {$right - $x1}] [expr {$bottom + $y2}]] }
    MX   { return [list [expr {$left + $x1}]  [expr {$top - $y2}]    [expr {$left + $x2}]  [expr {$top - $y1}]] }
    R180 { return [list [expr {$right - $x2}] [expr {$top - $y2}]    [expr {$right - $x1}] [expr {$top - $y1}]] }
  }
  error "engine [$inst getName] is [$inst getOrient], so its keep-out can't be placed"
}

if {$level eq "gusto_engine"} {
  part "Keep-out" {
    set blockages [$block getBlockages]
    if {[llength $blockages] != 1} {
      fault "expected one placement blockage for the keep-out, found [llength $blockages]"
    }
    foreach blockage $blockages {
      set bbox [$blockage getBBox]
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      lassign $box x1 y1 x2 y2
      puts "  keep-out      [box_text $box]"
      if {[$blockage isSoft]} {
        fault "the keep-out's placement blockage is soft"
      }
      check_size $box "placement blockage"
      if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || 2 * $y2 > [$core yMin] + [$core yMax]} {
        fault "keep-out [box_text $box] is not in the south half of the block"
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
      check_content $box "the keep-out"
    }
  }
} else {
  part "Keep-out" {
    if {![info exists ::env(CHECK_ENGINE_ODB)] || ![file readable $::env(CHECK_ENGINE_ODB)]} {
      error "CHECK_ENGINE_ODB must name the engine's database, which holds the keep-out"
    }
    lassign [engine_keepout $::env(CHECK_ENGINE_ODB)] engine_size local_boxes
    puts "  engine        $::env(CHECK_ENGINE_ODB)"
    if {[llength $local_boxes] != 1} {
      error "the engine's database holds [llength $local_boxes] placement blockages, expected the keep-out alone"
    }
    set local_box [lindex $local_boxes 0]
    set engines [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "gusto_engine"} { set inst } else { continue }
    }]
    if {[$block findInst u_engine0] eq "NULL" || [llength $engines] != 2} {
      fault "expected the engines u_engine0 and u_engine1, found [llength $engines] engines"
    }
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    foreach inst $engines {
      set master [$inst getMaster]
      if {$engine_size ne [list [$master getWidth] [$master getHeight]]} {
        error [format "the engine's database is %.3f x %.3f um, its instances are %.3f x %.3f um" \
          [um [lindex $engine_size 0]] [um [lindex $engine_size 1]] [um [$master getWidth]] [um [$master getHeight]]]
      }
      set box [place_box $inst $local_box]
      lassign $box x1 y1 x2 y2
      set label "the keep-out of [$inst getName]"
      puts "\n  keep-out      [box_text $box] in [$inst getName]"
      check_size $box "keep-out of [$inst getName]"
      if {$y2 > $centre_y || $y1 < [$core yMin] || $x1 < [$core xMin] || $x2 > [$core xMax]} {
        fault "keep-out of [$inst getName] at [box_text $box] is not in the south half of the core"
      }
      if {$centre_x >= $x1 && $centre_x <= $x2 && $centre_y >= $y1 && $centre_y <= $y2} {
        fault "keep-out of [$inst getName] at [box_text $box] covers the core's center"
      }
      check_content $box $label
    }
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# The engine has every signal pin on its north edge. The top has ingress
# west, events east, and AHB-Lite, clocks, resets and test north.
proc pin_side {box die} {
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc expected_side {level name} {
  if {$level eq "gusto_engine"} { return north }
  switch -glob -- $name {
    s_axis_*   { return west }
    ev_*       { return east }
    ahb_*      -
    *_clk      -
    *_rst_n    -
    scan_*     -
    test_mode  { return north }
  }
  return ""
}

part "Pin sides" {
  set sides [dict create north 0 south 0 east 0 west 0 inside 0 unplaced 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want [expected_side $level $name]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      dict incr sides unplaced
      fault "pin $name is not placed"
      continue
    }
    foreach bpin $bpins {
      set side [pin_side [$bpin getBBox] $die]
      dict incr sides $side
      if {$want eq ""} {
        fault "pin $name has no side in the plan"
      } elseif {$side ne $want} {
        fault "pin $name is on the $side edge, expected $want"
      }
    }
  }
  dict for {side count} $sides {
    puts [format "  %-10s %5d" $side $count]
  }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
# The SRAM pins are on M4, which is horizontal, so only R0 and MY are allowed
part "Macro orientation" {
  set macro_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_macro $master]} continue
    incr macro_count
    set orient [$inst getOrient]
    puts [format "  %-44s %-18s %s" [$inst getName] [$master getName] $orient]
    if {$orient ni {R0 MY}} {
      fault "macro [$inst getName] is $orient, only R0 and MY are allowed"
    }
  }
  if {$macro_count == 0} {
    fault "no SRAM or engine instance found"
  }
}

# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------
# One corner is loaded, as sign-off times them. Skew is the spread of the
# late arrivals over the register clock pins of each clock, so the derate
# between early and late paths is not counted in it.
proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted { set total [expr {$total + $value}] }
  return [list [llength $sorted] [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
  return $value
}

part "Clock skew and insertion delay" {
  foreach name {CHECK_CORNER CHECK_SDC CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set corner $::env(CHECK_CORNER)
  if {$corner ni {SS FF}} {
    error "CHECK_CORNER is '$corner', expected SS or FF"
  }
  set skew_limit [expr {[info exists ::env(CHECK_SKEW_PS)] ? $::env(CHECK_SKEW_PS) : 100}]
  if {![string is double -strict $skew_limit]} {
    error "CHECK_SKEW_PS is '$skew_limit'"
  }
  foreach name {CHECK_SDC CHECK_SPEF} {
    if {![file readable $::env($name)]} { error "$name file '$::env($name)' can't be read" }
  }

  # Liberty of the corner
  if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
  } elseif {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
  } else {
    error "neither PLATFORM_DIR nor FLOW_HOME is set, so the platform's Liberty can't be found"
  }
  set lib_dir $platform/lib/NLDM
  set vt_tags [dict create R RVT L LVT SL SLVT]
  set used_vts {}
  set macro_masters {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
      lappend used_vts [dict get $vt_tags $vt]
    } elseif {[string match fakeram7_* $master_name]} {
      lappend macro_masters $master_name
    }
  }
  set lib_files {}
  foreach vt [lsort -unique $used_vts] {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend lib_files $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }

  # The SRAMs have a typical view only, which the SDC derates
  foreach master_name [lsort -unique $macro_masters] {
    lappend lib_files $lib_dir/$master_name.lib
  }
  if {$level eq "gusto_dpi"} {
    if {![info exists ::env(ENGINE_LIB)] || ![file readable $::env(ENGINE_LIB)]} {
      error "ENGINE_LIB must name the engine's Liberty view for $corner"
    }
    lappend lib_files $::env(ENGINE_LIB)
  }
  foreach lib_file $lib_files {
    if {![file readable $lib_file]} { error "Liberty file $lib_file is missing" }
    read_liberty $lib_file
  }
  if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-15} {
    error "the session's time unit is not 1 ps"
  }
  puts "  corner       $corner"
  puts "  Liberty      [llength $lib_files] files"
  foreach lib_file $lib_files {
    if {![string match $lib_dir/* $lib_file]} { puts "               $lib_file" }
  }

  # Constraints, then parasitics, so that every load of the SDC is timed
  # with the extracted nets.
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  puts "  SDC          $::env(CHECK_SDC)"
  puts "  SPEF         $::env(CHECK_SPEF)"

  # Annotation. Outputs that drive nothing have no parasitics and are passed.
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "the parasitic annotation report can't be read"
  }
  set missing {}
  set section ""
  foreach line [split $annotation \n] {
    set driver [string trim $line]
    if {[regexp {^Found \d+ (unannotated|partially)} $driver -> section]} continue
    if {$driver eq "" || $section ne "unannotated"} continue
    set net NULL
    if {[regexp {^(.*)/([^/]+)$} $driver -> inst_name pin_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL"} { set net [$iterm getNet] }
    } elseif {[set bterm [$block findBTerm $driver]] ne "NULL"} {
      set net [$bterm getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend missing $driver
    }
  }
  puts "  annotation   $unannotated drivers without parasitics, [llength $missing] of them loaded, $partial partial"
  if {[llength $missing] || $partial} {
    fault "the SPEF leaves [llength $missing] loaded nets and $partial partial nets without parasitics, such as [lindex $missing 0]"
  }

  # Sinks of each clock. Clock gates and engines are found by instance,
  # since the timer lists neither as a register.
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set master_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram7_* $master_name]} {
      dict lappend sinks srams $pin
    } elseif {$master_name ne "gusto_engine"} {
      dict lappend sinks registers $pin
    }
  }
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      dict lappend sinks gates {*}[get_pins -quiet [$inst getName]/CLK]
    } elseif {$master_name eq "gusto_engine"} {
      dict lappend sinks engines {*}[get_pins -quiet [$inst getName]/clk]
    }
  }

  # Arrivals at the clock pins
  set rows {}
  set skews [dict create]
  set pin_lines {}
  set unclocked 0
  foreach clock [all_clocks] {
    set clock_name [get_property $clock name]
    set late  [dict create registers {} gates {} srams {} engines {}]
    set early [dict create registers {} gates {} srams {} engines {}]
    dict for {group pins} $sinks {
      foreach pin $pins {
        if {$clock_name ni [get_property [get_property $pin clocks] full_name]} continue
        set late_arrival  [arrival $pin max]
        set early_arrival [arrival $pin min]
        if {$late_arrival eq "" || $early_arrival eq ""} {
          incr unclocked
          continue
        }
        dict lappend late $group $late_arrival
        dict lappend early $group $early_arrival
        if {$group ne "registers"} {
          lappend pin_lines [format "  %-52s %8.1f %8.1f" [get_full_name $pin] $early_arrival $late_arrival]
        }
      }
    }
    foreach {group label} {registers "registers" gates "clock gates" srams "SRAM clock pins" engines "engine clock pins"} {
      if {![llength [dict get $late $group]]} continue
      lappend rows [list "$clock_name $label, late"  {*}[summary [dict get $late $group]]]
      lappend rows [list "$clock_name $label, early" {*}[summary [dict get $early $group]]]
    }
    if {[llength [dict get $late registers]]} {
      dict set skews $clock_name [lindex [summary [dict get $late registers]] end]
    }
  }
  set register_total 0
  if {[dict exists $sinks registers]} {
    foreach pin [dict get $sinks registers] {
      incr register_total
      if {![llength [get_property $pin clocks]]} { incr unclocked }
    }
  }
  if {$unclocked} {
    fault "$unclocked register clock pins have no clock arrival"
  }

  puts "\n  Clock insertion delay at $corner (ps)"
  puts [format "  %-40s %6s %8s %8s %8s %8s" Sinks N Min Mean Max Spread]
  foreach row $rows {
    puts [format "  %-40s %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
  }
  if {[llength $pin_lines]} {
    puts [format "\n  %-52s %8s %8s" "Clock pin of a gate or macro" Early Late]
    puts [join $pin_lines \n]
  }

  puts ""
  if {$register_total == 0} {
    fault "no register clock pins found"
  } else {
    dict for {clock_name spread} $skews {
      puts [format "  skew %-12s %8.1f ps  (limit %.1f ps)" $clock_name $spread $skew_limit]
      if {$spread > $skew_limit} {
        fault [format "register skew of %s is %.1f ps at %s, above %.1f ps" $clock_name $spread $corner $skew_limit]
      }
    }
  }
}

verdict
