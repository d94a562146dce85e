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
# The back end takes the west part of the outline. History bank 0 stands
# 4 um inside the west edge and bank 1 faces it across the copy unit's
# 18.5 um channel, both under a 12 um band kept for the input buffer. The
# automaton table stands under bank 0 with its pins facing the matcher. The
# 128x64 SRAM stands 4 um inside the south-east corner, and the decoder takes
# the east part of the outline around it.
set inset       4.0
set channel     18.5
set north_band  12.0
set wide_width  [macro_width $bank0]
set wide_height [macro_height $bank0]

set west_x      [expr {$die_left + $inset}]
set bank1_x     [expr {$west_x + $wide_width + $channel}]
set bank_y      [expr {$die_top - $north_band - $wide_height}]
set south_y     [expr {$die_bottom + $inset}]
set code_x      [expr {$die_right - $inset - [macro_width $code_macro]}]

place_macro -macro_name [$bank0 getName]       -location [list $west_x $bank_y]  -orientation MY
place_macro -macro_name [$bank1 getName]       -location [list $bank1_x $bank_y] -orientation R0
place_macro -macro_name [$table_macro getName] -location [list $west_x $south_y] -orientation MY
place_macro -macro_name [$code_macro getName]  -location [list $code_x $south_y] -orientation R0

foreach macro [list $bank0 $bank1 $table_macro $code_macro] {
  $macro setPlacementStatus FIRM
}

if {$bank_y < $south_y + $wide_height} {
  utl::error FLW 909 "the history banks overlap the automaton table in a $die_top um outline"
}
utl::info FLW 902 [format "history channel %.2f um, table %s, banks %s %s" \
  [expr {[macro_left $bank1] - [macro_right $bank0]}] [$table_macro getName] [$bank0 getName] [$bank1 getName]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin is on the north edge, facing the top's band. Events,
# configuration and status leave over the back end in the west, beats
# enter over the input buffer in the east, and clock, reset and test pins
# sit between them.
set pin_order {
  ev_data* ev_valid ev_ready busy
  cfg_rdata* cfg_ready cfg_valid cfg_write cfg_addr* cfg_wdata*
  scan_out* scan_in* scan_en test_mode rst_n clk
  in_ready in_flow* in_abort in_end in_start in_valid in_count* in_data*
}
place_edge_pins $block $pin_order top M5
