# ============================================================================
# write_abstract.tcl
# Engine LEF and Liberty of one corner from placement
# ============================================================================

# ABSTRACT_STAGE gives an earlier database, such as the global placement
# that CI stops at, with the SDC that the flow keeps for it.
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
set sdc   [expr {$stage eq "3_place" ? "3_place.sdc" : "2_floorplan.sdc"}]

source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# The input drivers are the top's own cells, so they stay out of the arcs
set_drive 0 [all_inputs]
set_input_transition 10 [all_inputs]

# One corner is loaded in each session (ABSTRACT_CORNER ss, ff or tt with
# CORNER WC, BC or TC), so every view gets its own clock to output.
set lib_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(ABSTRACT_CORNER).lib
write_timing_model $lib_file
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# ----------------------------------------------------------------------------
# Clock tree arcs
# ----------------------------------------------------------------------------
# Before the tree is built the clock gate drives all 6,600 flops alone, and
# the model's clock tree path came out at 19.5 ns, which the top took off
# every output arc. The arcs are timed with ideal clocks, so the tree arcs
# are dropped and the top times the engine with ideal clocks as well.
set handle [open $lib_file]
set text [read $handle]
close $handle
set tree_arc {\n +?timing\(\) \{\s+timing_sense : \w+;\s+timing_type : (?:min|max)_clock_tree_path;.*?\n      \}}
set dropped [regsub -all $tree_arc $text "" text]
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
utl::info FLW 953 "dropped $dropped clock tree arcs from [file tail $lib_file]"
