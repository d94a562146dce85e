# ============================================================================
# handoff_views.tcl
# Hand-off parasitics and timing views of one corner
# ============================================================================

# Run by ORFS's run target with CORNER set to the corner's libraries.
# Extraction adds parasitic objects to the block, so this session never
# writes the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set corner  $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_DIR)
set name    $::env(DESIGN_NAME)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one extraction rule set, so every corner's SPEF is extracted
# with the same rules. Each corner still gets a file of its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/${name}_$corner.spef
file delete $name.totCap

# ----------------------------------------------------------------------------
# Timing model and abstract
# ----------------------------------------------------------------------------
if {$::env(HANDOFF_MODEL)} {
  read_spef $out_dir/${name}_$corner.spef
  set_propagated_clock [all_clocks]
  write_timing_model $out_dir/${name}_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$name.lef
  }
}

# ----------------------------------------------------------------------------
# Keep-out in the abstract
# ----------------------------------------------------------------------------
# The abstract has one obstruction over the whole block on every layer in
# use, so the chip's router would find no way into the keep-out (gusto-dpi
# Integration Notes, section 6.2). This copy is cut open on M1 to M4 and the
# cuts between them. The abstract in the results folder stays whole, because
# the top's own flow reads it and must stay out of the keep-out.
proc box_corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pieces of a rectangle outside a hole: full-width bands south and north of
# the hole, and the parts west and east of it between them
proc subtract_box {rect hole} {
  lassign $rect x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  set ix1 [expr {max($x1, $hx1)}]
  set iy1 [expr {max($y1, $hy1)}]
  set ix2 [expr {min($x2, $hx2)}]
  set iy2 [expr {min($y2, $hy2)}]
  if {$ix1 >= $ix2 || $iy1 >= $iy2} {
    return [list $rect]
  }
  set pieces {}
  if {$iy1 > $y1} { lappend pieces [list $x1 $y1 $x2 $iy1] }
  if {$ix1 > $x1} { lappend pieces [list $x1 $iy1 $ix1 $iy2] }
  if {$x2 > $ix2} { lappend pieces [list $ix2 $iy1 $x2 $iy2] }
  if {$y2 > $iy2} { lappend pieces [list $x1 $iy2 $x2 $y2] }
  return $pieces
}

proc lef_number {value units} {
  set digits [expr {int(ceil(log10($units) - 1e-9))}]
  set text [format "%.*f" $digits [expr {double($value) / $units}]]
  if {[string first . $text] >= 0} {
    set text [string trimright [string trimright $text 0] .]
  }
  if {$text eq "-0"} { set text 0 }
  return $text
}

# Rewrites the OBS rectangles on the given layers as the same rectangles
# less the holes, given in database units of the block. Every other line of
# the file is kept as it was.
proc cut_lef_obstructions {path holes layers block_units} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {DATABASE\s+MICRONS\s+(\d+)} $text -> units]} {
    utl::error FLW 957 "$path has no DATABASE MICRONS statement"
  }
  set scaled [lmap hole $holes {
    lmap value $hole { expr {round(double($value) * $units / $block_units)} }
  }]

  set output {}
  set in_obs 0
  set layer ""
  set rewritten 0
  set pieces 0
  foreach line [split $text \n] {
    if {!$in_obs} {
      if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
      lappend output $line
      continue
    }
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set layer ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s*VIA\s} $line]} {
      utl::error FLW 956 "can't cut the via obstruction in $path: [string trim $line]"
    } elseif {$layer in $layers} {
      if {![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> prefix x1 y1 x2 y2 suffix]} {
        utl::error FLW 958 "can't cut this obstruction on $layer in $path: [string trim $line]"
      }
      set rect [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
      set parts [list $rect]
      foreach hole $scaled {
        set parts [concat {*}[lmap part $parts { subtract_box $part $hole }]]
      }
      if {$parts ne [list $rect]} {
        incr rewritten
        foreach part $parts {
          lappend output "$prefix[join [lmap value $part { lef_number $value $units }] " "]$suffix"
          incr pieces
        }
        continue
      }
    }
    lappend output $line
  }

  set handle [open $path w]
  puts -nonewline $handle [join $output \n]
  close $handle
  utl::info FLW 959 "$rewritten obstructions on [join $layers {, }] of [file tail $path] cut into $pieces pieces"
}

# The engine carries its keep-out as its placement blockages. At the top
# each engine's keep-out comes from the engine's database, is placed by the
# instance's transform, and is widened down to the die's south edge, over
# which the chip reaches the site.
proc engine_keepouts {path} {
  if {![file isfile $path]} {
    utl::error FLW 981 "engine database '$path' is missing, so the keep-outs can't be found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set engine_block [[$db getChip] getBlock]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) / [$engine_block getDbUnitsPerMicron]}]
  set die   [$engine_block getDieArea]
  set size  [list [expr {round([$die dx] * $scale)}] [expr {round([$die dy] * $scale)}]]
  set boxes [lmap blockage [$engine_block getBlockages] {
    lmap value [box_corners [$blockage getBBox]] { expr {round($value * $scale)} }
  }]
  odb::dbDatabase_destroy $db
  return [list $size $boxes]
}

if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set engines [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gusto_engine"} { set inst } else { continue }
  }]
  set holes {}
  if {[llength $engines]} {
    if {![info exists ::env(HANDOFF_ENGINE_ODB)]} {
      utl::error FLW 985 "HANDOFF_ENGINE_ODB is not set, so the engines' keep-outs can't be found"
    }
    lassign [engine_keepouts $::env(HANDOFF_ENGINE_ODB)] engine_size engine_boxes
    set die_south [[$block getDieArea] yMin]
    foreach inst $engines {
      set master [$inst getMaster]
      if {$engine_size ne [list [$master getWidth] [$master getHeight]]} {
        utl::error FLW 982 "engine database $::env(HANDOFF_ENGINE_ODB) is not the size of [$inst getName]"
      }
      set transform [$inst getTransform]
      foreach box $engine_boxes {
        set corners {}
        foreach {x y} $box {
          set point [odb::new_Point $x $y]
          $transform apply $point
          lappend corners [$point getX] [$point getY]
        }
        lassign $corners ax ay bx by
        lappend holes [list [expr {min($ax, $bx)}] $die_south [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
      }
    }
  } else {
    set holes [lmap blockage [$block getBlockages] { box_corners [$blockage getBBox] }]
  }
  if {![llength $holes]} {
    utl::error FLW 983 "no keep-out found for $name"
  }

  set units [$block getDbUnitsPerMicron]
  foreach hole $holes {
    utl::info FLW 984 [format "keep-out hole (%.3f, %.3f) to (%.3f, %.3f) in the abstract" \
      {*}[lmap value $hole { expr {$value / double($units)} }]]
  }
  cut_lef_obstructions $out_dir/$name.lef $holes {M1 V1 M2 V2 M3 V3 M4} $units
}
utl::info FLW 955 "hand-off views of $name at $corner written to $out_dir"
