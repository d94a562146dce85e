# ============================================================================
# tapcell.tcl
# Well taps, including the short rows beside macros
# ============================================================================

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# ----------------------------------------------------------------------------
# Inset rows
# ----------------------------------------------------------------------------
# The tap command can leave rows beside the macro columns without a tap
# when they are shorter than its own limits. Every such row gets a tap at
# its west end and then every 25 um, to keep each cell within 30 um.
set block      [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width  [$tap_master getWidth]
set tap_step   [expr {25 * [$block getDbUnitsPerMicron]}]

set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set tapped_rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} continue
  foreach row [dict get $rows_at [$box yMin]] {
    set row_box [$row getBBox]
    if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
      dict set tapped_rows [$row getName] 1
    }
  }
}

set added 0
foreach row [$block getRows] {
  if {[dict exists $tapped_rows [$row getName]]} continue
  set row_box [$row getBBox]
  for {set x [$row_box xMin]} {$x + $tap_width <= [$row_box xMax]} {incr x $tap_step} {
    set tap [odb::dbInst_create $block $tap_master "inset_tap_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$row_box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
utl::info FLW 931 "$added taps placed in rows that the tap command left empty"
