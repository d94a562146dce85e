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
# The engines stand flush side by side under the band of top logic, pins
# north, and fill the core's width. Each carries the keep-out in its
# south edge, so the top has no gap and no keep-out of its own.
set min_band 16.0
set engines [find_macros_of $block gusto_engine]
if {[llength $engines] != 2} {
  utl::error FLW 941 "expected two gusto_engine instances, found [llength $engines]"
}
set engine_width  [macro_width  [lindex $engines 0]]
set engine_height [macro_height [lindex $engines 0]]
set engine_y      $core_bottom
if {$core_top - $engine_y - $engine_height < $min_band} {
  utl::error FLW 942 "engines of $engine_height um leave less than the $min_band um band"
}

# The engine pins lie on M5 tracks counted from the engine's own origin, so
# engine 1 must stand a whole number of M5 pitches from engine 0, or the
# router finds no access point on it. The engine's width is a multiple of
# the pitch, so abutment gives that.
set dbu       [$block getDbUnitsPerMicron]
set m5_pitch  [[[ord::get_db_tech] findLayer M5] getPitch]
set width_dbu [expr {int(round($engine_width * $dbu))}]
set x0        [expr {int(round($core_left * $dbu))}]
set y0        [expr {int(round($engine_y * $dbu))}]
if {$width_dbu % $m5_pitch != 0} {
  utl::error FLW 943 "the engine's width of $engine_width um is not a multiple of the M5 pitch"
}
if {$x0 % $m5_pitch != 0} {
  utl::error FLW 946 "the core's west edge at $core_left um is off the M5 pitch, so the engine pins miss the top's tracks"
}
if {$x0 + 2 * $width_dbu != int(round($core_right * $dbu))} {
  utl::error FLW 945 "two engines of $engine_width um do not fill the core's width"
}

# Placed by database units, since place_macro snaps engine 1 past the core
foreach engine $engines index {0 1} {
  $engine setOrient R0
  $engine setLocation [expr {$x0 + $index * $width_dbu}] $y0
  $engine setPlacementStatus FIRM
}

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
