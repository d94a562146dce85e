# ============================================================================
# post_floorplan.tcl
# Revision D top scan swap and RVT netlist
# ============================================================================

source $::env(GUSTO_FLOW)/gusto_dpi/scan_swap.tcl

# ----------------------------------------------------------------------------
# SLVT cells to RVT
# ----------------------------------------------------------------------------
# Synthesis maps onto both thresholds and gave 695 of the top's 5,093 cells
# SLVT, though revision A's placement met setup by 101 ps. Every SLVT cell
# goes back to its RVT twin here, and the resizer's threshold swap brings
# SLVT back only on paths that fail setup.
set block [ord::get_db_block]
set db    [ord::get_db]
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_SL$} $name {_R} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 934 "[$inst getName] is $name, which has no RVT twin"
  }
  $inst swapMaster $twin
  dict incr swapped $name
}
set total [tcl::mathop::+ 0 {*}[dict values $swapped]]
utl::info FLW 935 "$total SLVT cells swapped to RVT, [dict size $swapped] masters"
