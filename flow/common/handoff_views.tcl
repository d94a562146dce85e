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
utl::info FLW 955 "hand-off views of $name at $corner written to $out_dir"
