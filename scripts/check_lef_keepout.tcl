# ============================================================================
# check_lef_keepout.tcl
# Keep-out holes in a hand-off LEF abstract
# ============================================================================

# Run by OpenROAD, through the flow's run target or alone. CHECK_LEF names
# the abstract, CHECK_ODB the level's database and, at the top,
# CHECK_ENGINE_ODB the engine's. Exits 1 on any fault.
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

proc finish {lef} {
  global faults
  if {[llength $faults]} {
    puts "LEF KEEP-OUT CHECK FAIL: [llength $faults] faults in $lef"
    exit 1
  }
  puts "LEF KEEP-OUT CHECK PASS: $lef"
  exit 0
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2}]
}

proc box_text {box units} {
  return [format "(%.3f, %.3f) to (%.3f, %.3f) um" {*}[lmap value $box { expr {$value / double($units)} }]]
}

foreach name {CHECK_LEF CHECK_ODB} {
  if {![info exists ::env($name)]} {
    fault "$name is not set"
  }
}
if {[llength $faults]} { finish "(no LEF)" }
set lef $::env(CHECK_LEF)
foreach path [list $lef $::env(CHECK_ODB)] {
  if {![file isfile $path]} { fault "$path is missing" }
}
if {[llength $faults]} { finish $lef }

# ----------------------------------------------------------------------------
# Expected holes
# ----------------------------------------------------------------------------
# The engine's keep-out is its placement blockage. At the top each engine's
# keep-out is carried in by the instance's box and orientation and reaches
# down to the die's south edge, across the margin.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set engines [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gusto_engine"} { set inst } else { continue }
}]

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

set holes {}
if {[llength $engines]} {
  set engine_path [expr {[info exists ::env(CHECK_ENGINE_ODB)] ? $::env(CHECK_ENGINE_ODB) : ""}]
  if {![file isfile $engine_path]} {
    fault "engine database '$engine_path' is missing, so the engines' keep-outs can't be found"
    finish $lef
  }
  set engine_db [odb::dbDatabase_create]
  odb::read_db $engine_db $engine_path
  set engine_block [[$engine_db getChip] getBlock]
  set engine_die   [$engine_block getDieArea]
  set scale [expr {double($units) / [$engine_block getDbUnitsPerMicron]}]
  set local_boxes {}
  foreach blockage [$engine_block getBlockages] {
    set box [$blockage getBBox]
    lappend local_boxes [lmap value [list [expr {[$box xMin] - [$engine_die xMin]}] [expr {[$box yMin] - [$engine_die yMin]}] \
                                          [expr {[$box xMax] - [$engine_die xMin]}] [expr {[$box yMax] - [$engine_die yMin]}]] {
      expr {round($value * $scale)}
    }]
  }
  set engine_size [list [expr {round([$engine_die dx] * $scale)}] [expr {round([$engine_die dy] * $scale)}]]
  odb::dbDatabase_destroy $engine_db
  foreach inst $engines {
    set master [$inst getMaster]
    if {$engine_size ne [list [$master getWidth] [$master getHeight]]} {
      fault "engine database $engine_path does not match the size of [$inst getName]"
      continue
    }
    foreach local_box $local_boxes {
      set placed [place_box $inst {*}$local_box]
      if {$placed eq ""} {
        fault "engine [$inst getName] is [$inst getOrient], so its keep-out can't be placed"
        continue
      }
      lassign $placed x1 y1 x2 y2
      puts "keep-out     [box_text $placed $units] in [$inst getName]"
      lappend holes [list $x1 [$die yMin] $x2 $y2]
    }
  }
} else {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set hole [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "keep-out     [box_text $hole $units]"
    lappend holes $hole
  }
}
if {![llength $holes]} {
  fault "no keep-out found in $::env(CHECK_ODB)"
  finish $lef
}
foreach hole $holes {
  puts "hole         [box_text $hole $units]"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# RECT statements of the OBS and PIN sections as {section layer box}, box in
# the database units of the level
set handle [open $lef]
set text [read $handle]
close $handle
set keepout_metals {M1 M2 M3 M4}
set keepout_layers {M1 V1 M2 V2 M3 V3 M4}
set shapes {}
set section ""
set layer ""
set macros 0
foreach line [split $text \n] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
    incr macros
    if {$macro ne [$block getName]} {
      fault "$lef holds macro $macro, expected [$block getName]"
    }
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section OBS
    set layer ""
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set section "PIN $pin"
    set layer ""
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $section eq "PIN $ended"} {
    set section ""
  } elseif {[regexp {^\s*END\s*$} $line] && $section eq "OBS"} {
    set section ""
  } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$section ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    if {[catch {lmap value [list $x1 $y1 $x2 $y2] { expr {round(double($value) * $units)} }} box]} {
      fault "can't read [string trim $line] on $layer"
      continue
    }
    lappend shapes [list [lindex $section 0] $layer $box]
  } elseif {$section ne "" && [regexp {^\s*(POLYGON|VIA|RECT)\s} $line -> statement] && $layer in $keepout_layers} {
    fault "can't judge the $statement statement on $layer in $section: [string trim $line]"
  } elseif {$section ne "" && [regexp {^\s*VIA\s} $line]} {
    fault "can't judge the via in $section: [string trim $line]"
  }
}
if {$macros != 1} {
  fault "$lef holds $macros macros, expected one"
}

# ----------------------------------------------------------------------------
# Shapes in the holes
# ----------------------------------------------------------------------------
set in_holes 0
foreach shape $shapes {
  lassign $shape section layer box
  if {$layer ni $keepout_layers} continue
  foreach hole $holes {
    if {[overlaps $box $hole]} {
      fault "$section shape [box_text $box $units] on $layer enters the keep-out hole [box_text $hole $units]"
      incr in_holes
    }
  }
}

# ----------------------------------------------------------------------------
# Holes no larger than the keep-out
# ----------------------------------------------------------------------------
# The abstract blocks its whole extent on every layer it uses, so on M1 to
# M4, and on any cut layer between them that has obstructions, every spot of
# that extent outside the holes must still be covered.
set extent {}
foreach shape $shapes {
  lassign $shape section layer box
  if {$section ne "OBS"} continue
  if {$extent eq ""} {
    set extent $box
  } else {
    lassign $extent ex1 ey1 ex2 ey2
    lassign $box x1 y1 x2 y2
    set extent [list [expr {min($ex1, $x1)}] [expr {min($ey1, $y1)}] [expr {max($ex2, $x2)}] [expr {max($ey2, $y2)}]]
  }
}
if {$extent eq ""} {
  fault "$lef has no obstructions"
  finish $lef
}
puts "extent       [box_text $extent $units]"

set cut_layers [lsort -unique [lmap shape $shapes {
  lassign $shape section layer
  if {$section eq "OBS" && $layer in $keepout_layers && $layer ni $keepout_metals} { set layer } else { continue }
}]]
foreach layer [concat $keepout_metals $cut_layers] {
  set rects [lmap shape $shapes {
    lassign $shape section shape_layer box
    if {$section eq "OBS" && $shape_layer eq $layer} { set box } else { continue }
  }]
  if {![llength $rects]} {
    fault "$layer has no obstruction, so the whole block is open on it"
    continue
  }

  # Cells of the grid that every edge in play cuts the extent into
  lassign $extent ex1 ey1 ex2 ey2
  set xs [list $ex1 $ex2]
  set ys [list $ey1 $ey2]
  foreach box [concat $rects $holes] {
    lassign $box x1 y1 x2 y2
    foreach x [list $x1 $x2] { if {$x > $ex1 && $x < $ex2} { lappend xs $x } }
    foreach y [list $y1 $y2] { if {$y > $ey1 && $y < $ey2} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open_area 0.0
  set open_cells {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [lindex $xs [expr {$i + 1}]]
    set cx [expr {($x1 + $x2) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y1 [lindex $ys $j]
      set y2 [lindex $ys [expr {$j + 1}]]
      set cy [expr {($y1 + $y2) / 2.0}]
      set in_hole 0
      foreach hole $holes {
        if {[inside $cx $cy $hole]} { set in_hole 1; break }
      }
      if {$in_hole} continue
      set covered 0
      foreach rect $rects {
        if {[inside $cx $cy $rect]} { set covered 1; break }
      }
      if {$covered} continue
      set open_area [expr {$open_area + double($x2 - $x1) * ($y2 - $y1) / $units / $units}]
      lappend open_cells [list $x1 $y1 $x2 $y2]
    }
  }
  if {[llength $open_cells]} {
    fault [format "%s is open over %.3f um2 outside the keep-out holes, such as %s" \
      $layer $open_area [box_text [lindex $open_cells 0] $units]]
  }
  puts [format "%-12s %d obstructions, %.3f um2 open outside the holes" $layer [llength $rects] $open_area]
}
puts "holes        [llength $holes] checked, $in_holes shapes in them"

finish $lef
