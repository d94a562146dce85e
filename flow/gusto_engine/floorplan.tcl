# ============================================================================
# floorplan.tcl
# Engine macro columns and north-edge pins
# ============================================================================

source $::env(GUSTO_FLOW)/common/floorplan_util.tcl

set block [ord::get_db_block]

# Dead-logic removal is over, so the cells kept for revision B are freed
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
set die        [$block getDieArea]
set die_left   [to_um [$die xMin]]
set die_bottom [to_um [$die yMin]]
set die_right  [to_um [$die xMax]]
set die_top    [to_um [$die yMax]]

# ----------------------------------------------------------------------------
# Macro roles
# ----------------------------------------------------------------------------
set history_banks [find_history_banks $block]
set table_macro   [find_table_macro $block $history_banks]
set code_macro    [find_macros_of $block fakeram7_128x64]
if {[llength $code_macro] != 1} {
  utl::error FLW 901 "expected one fakeram7_128x64, found [llength $code_macro]"
}
lassign $history_banks bank0 bank1

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# The copy unit's loop keeps its place in the north-west: history bank 0
# stands 4 um inside the west edge and bank 1 faces it across the 18.5 um
# channel, both under a 12 um band kept for the input buffer. The automaton
# table stands 4 um inside the south-east corner with its pins facing west,
# into the matcher's channel beside bank 1. The 128x64 SRAM stands in the
# east above the table, pins west, with the decoder around it. The keep-out
# takes the south edge under the banks.
set inset       4.0
set channel     18.5
set north_band  12.0
set code_gap    22.0
set wide_width  [macro_width $bank0]
set wide_height [macro_height $bank0]

set west_x      [expr {$die_left + $inset}]
set bank1_x     [expr {$west_x + $wide_width + $channel}]
set bank_y      [expr {$die_top - $north_band - $wide_height}]
set south_y     [expr {$die_bottom + $inset}]
set table_x     [expr {$die_right - $inset - $wide_width}]
set code_x      [expr {$die_right - $inset - [macro_width $code_macro]}]
set code_y      [expr {$south_y + $wide_height + $code_gap}]

place_macro -macro_name [$bank0 getName]       -location [list $west_x $bank_y]   -orientation MY
place_macro -macro_name [$bank1 getName]       -location [list $bank1_x $bank_y]  -orientation R0
place_macro -macro_name [$table_macro getName] -location [list $table_x $south_y] -orientation R0
place_macro -macro_name [$code_macro getName]  -location [list $code_x $code_y]   -orientation R0

foreach macro [list $bank0 $bank1 $table_macro $code_macro] {
  $macro setPlacementStatus FIRM
}

set matcher_channel [expr {$table_x - [macro_right $bank1]}]
if {$matcher_channel < 12.0} {
  utl::error FLW 909 [format "the matcher's channel is %.2f um wide" $matcher_channel]
}
if {$code_y + [macro_height $code_macro] > $die_top - $north_band} {
  utl::error FLW 910 "the 128x64 SRAM reaches into the input buffer's band"
}
utl::info FLW 902 [format "history channel %.2f um, matcher channel %.2f um, table %s, banks %s %s" \
  [expr {[macro_left $bank1] - [macro_right $bank0]}] $matcher_channel \
  [$table_macro getName] [$bank0 getName] [$bank1 getName]]

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The chip's thermal sensor and process monitor need 30 x 30 um free of
# cells and of M1 to M4 in the south half of the top. Both engines carry
# it, 10 um from their west edge and on their south edge, so that the top
# needs no gap and the chip can reach the site from the die's south edge on
# M1 to M4. The chip places its sensor in engine 0's.
set keepout_size 30.0
set keepout_x1   [expr {$die_left + 10.0}]
set keepout_y1   $die_bottom
if {$keepout_x1 + $keepout_size > $bank1_x || $keepout_y1 + $keepout_size > $bank_y} {
  utl::error FLW 911 "the keep-out reaches under bank 1 or into the banks"
}
make_keepout $block $keepout_x1 $keepout_y1 \
  [expr {$keepout_x1 + $keepout_size}] [expr {$keepout_y1 + $keepout_size}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin is on the north edge, facing the top's band. Configuration
# enters over the history banks in the west, events leave above the
# matcher's channel in the middle, and beats enter over the input buffer
# and decoder in the east.
set pin_order {
  cfg_rdata* cfg_ready cfg_valid cfg_write cfg_addr* cfg_wdata*
  scan_out* scan_in* scan_en test_mode rst_n clk busy
  ev_ready ev_valid ev_data*
  in_ready in_flow* in_abort in_end in_start in_valid in_count* in_data*
}
place_edge_pins $block $pin_order top M5
