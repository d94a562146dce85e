# ============================================================================
# floorplan.tcl
# Engine row, keep-out and pins of the top
# ============================================================================

source $::env(GUSTO_FLOW)/common/floorplan_util.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [to_um [$core xMin]]
set core_bottom [to_um [$core yMin]]
set core_right  [to_um [$core xMax]]
set core_top    [to_um [$core yMax]]

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------
# The engines stand in a row under the 20 um band of top logic, pins north.
# Engine 0 is at the west edge and the others at the east edge, and the gap
# between them, at least 36 um, holds the keep-out and top logic.
set band    20.0
set min_gap 36.0
set engines [find_macros_of $block gusto_engine]
if {[llength $engines] < 2} {
  utl::error FLW 941 "expected two or three gusto_engine instances, found [llength $engines]"
}
set engine_width  [macro_width  [lindex $engines 0]]
set engine_height [macro_height [lindex $engines 0]]
set engine_y      $core_bottom
if {$core_top - $engine_y - $engine_height < $band} {
  utl::error FLW 942 "engines of $engine_height um leave less than the $band um band"
}

# The engine pins lie on M5 tracks counted from the engine's own origin, so
# every engine stands a whole number of M5 pitches from engine 0. Otherwise
# the router finds no access point on engine 1. The east engines move west
# by less than one pitch for that.
set dbu       [$block getDbUnitsPerMicron]
set m5_pitch  [[[ord::get_db_tech] findLayer M5] getPitch]
set width_dbu [expr {int(round($engine_width * $dbu))}]
set x0        [expr {int(round($core_left * $dbu))}]
set y0        [expr {int(round($engine_y * $dbu))}]

# East engines placed from the core's east edge westward
set locations [list [list $x0 $y0]]
set x [expr {int(round($core_right * $dbu))}]
set east {}
foreach engine [lrange $engines 1 end] {
  set x [expr {$x - $width_dbu}]
  set x [expr {$x0 + (($x - $x0) / $m5_pitch) * $m5_pitch}]
  set east [linsert $east 0 [list $x $y0]]
}
lappend locations {*}$east

# Placed by database units, since place_macro snaps engine 1 past the core
foreach engine $engines location $locations {
  $engine setOrient R0
  $engine setLocation {*}$location
  $engine setPlacementStatus FIRM
}
set gap [expr {[macro_left [lindex $engines 1]] - [macro_right [lindex $engines 0]]}]
if {$gap < $min_gap} {
  utl::error FLW 943 [format "the gap between engine 0 and engine 1 is %.2f um, below %.1f um" $gap $min_gap]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The chip's thermal sensor and process monitor take 30 x 30 um in the gap,
# 30 um above the core's south edge. No cell is placed there and nothing is
# routed on M1 to M4, power rails included, so the rows under it are cut.
set keepout_size 30.0
set gap_left     [macro_right [lindex $engines 0]]
set keepout_x1   [expr {$gap_left + ($gap - $keepout_size) / 2.0}]
set keepout_y1   [expr {$core_bottom + 30.0}]
set keepout_x2   [expr {$keepout_x1 + $keepout_size}]
set keepout_y2   [expr {$keepout_y1 + $keepout_size}]

# The box is widened to the next 10 nm outward, so that it covers the
# keep-out's rounded coordinates as well as the exact ones.
set grid [expr {$dbu / 100}]
set x1 [expr {int(floor($keepout_x1 * $dbu / $grid + 1e-6)) * $grid}]
set y1 [expr {int(floor($keepout_y1 * $dbu / $grid + 1e-6)) * $grid}]
set x2 [expr {int(ceil($keepout_x2 * $dbu / $grid - 1e-6)) * $grid}]
set y2 [expr {int(ceil($keepout_y2 * $dbu / $grid - 1e-6)) * $grid}]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
}

foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $y1 || [$row_box yMin] >= $y2} continue
  if {[$row_box xMax] <= $x1 || [$row_box xMin] >= $x2} continue
  set site    [$row getSite]
  set spacing [$row getSpacing]
  set name    [$row getName]
  set orient  [$row getOrient]
  set left    [$row_box xMin]
  set right   [$row_box xMax]
  set bottom  [$row_box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($x1 - $left) / $spacing}]
  set east_start [expr {$left + (($x2 - $left + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {($right - $east_start) / $spacing}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $left $bottom $orient HORIZONTAL $west_sites $spacing
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $bottom $orient HORIZONTAL $east_sites $spacing
  }
}
utl::info FLW 944 [format "keep-out (%.3f, %.3f) to (%.3f, %.3f)" \
  [to_um $x1] [to_um $y1] [to_um $x2] [to_um $y2]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The engines fill the core below the band and block M1 to M7, so the side
# pins stay beside the band. Ingress enters on the west edge and events
# leave on the east edge, next to the registers at the band's ends. The
# AHB-Lite slave sits under the middle of the north edge, with clocks,
# resets and scan to either side.
set die_top    [to_um [[$block getDieArea] yMax]]
set band_floor [expr {$engine_y + $engine_height}]
place_edge_pins $block {s_axis_tvalid s_axis_tready s_axis_tuser* s_axis_tkeep* s_axis_tdata*} left M4 \
  $band_floor $die_top
place_edge_pins $block {ev_credit ev_valid ev_data*} right M4 \
  $band_floor $die_top
place_edge_pins $block {scan_en test_mode scan_in* core_rst_n core_clk} top M5 \
  [expr {$core_left + 10.0}] [expr {$core_left + 100.0}]
place_edge_pins $block {ahb_*} top M5 \
  [expr {$core_left + 110.0}] [expr {$core_right - 110.0}]
place_edge_pins $block {fabric_clk fabric_rst_n scan_out*} top M5 \
  [expr {$core_right - 100.0}] [expr {$core_right - 10.0}]
