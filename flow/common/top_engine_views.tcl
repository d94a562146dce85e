# ============================================================================
# top_engine_views.tcl
# Engine Liberty with its built clock tree
# ============================================================================

# Run one corner a session:
#   ENGINE_DB=.../5_1_grt.odb ENGINE_SDC=.../5_1_grt.sdc VIEW_CORNER=ss VIEW_DIR=...
#   openroad -no_init -exit -threads 4 top_engine_views.tcl
# With several corners loaded, the fast view would get the slow clock to
# output, which hides hold misses at the top.

set corner  $::env(VIEW_CORNER)
set library [dict get {ss SS ff FF tt TT} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT SLVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $library]
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_db  $::env(ENGINE_DB)
read_sdc $::env(ENGINE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]

# The clock port's driver is the top's own buffer, so it stays out of the
# arcs, as in the engine's own views.
set_drive 0 [all_inputs]
set_input_transition 10 [all_inputs]

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach value $arrivals {
  set total [expr {$total + $value}]
}
utl::info FLW 961 [format "%s insertion from clk (ps): min %.1f mean %.1f max %.1f over %d pins" \
  $corner [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end] \
  [llength $arrivals]]

write_timing_model $::env(VIEW_DIR)/gusto_engine_$corner.lib
