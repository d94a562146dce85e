# ============================================================================
# pre_cts.tcl
# Revision E root gate beside the clock pin
# ============================================================================

# The engine's root gate stands among its sinks, about 100 um from the
# clock pin and from the requests that open it, and the tree builder puts
# it back there. At 1.000 ns its enable then missed setup by 15 to 26 ps at
# global route: the enable and the gate's clock each crossed the 100 um
# with 120 to 150 ps of slew, which alone cost about 100 ps of the gate's
# setup time. So the tree is built first, and before its repair the gate
# and its enable's driver are moved beside the clock pin, where the pin
# buffer stands. The gate is sized up to ICGx5 to drive the wire to the
# tree's first buffer.
proc move_root_gate {} {
  set block     [ord::get_db_block]
  set root_gate [$block findInst u_ctrl.u_clock_gate.u_icg]
  if {$root_gate eq "NULL"} {
    error "no root clock gate u_ctrl.u_clock_gate.u_icg"
  }
  set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
  if {$clock_pin eq ""} {
    error "no pin for the clock port clk"
  }
  set enable_net    [[$root_gate findITerm ENA] getNet]
  set enable_driver ""
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} { set enable_driver [$iterm getInst] }
  }
  if {$enable_driver eq ""} {
    error "no driver on the root gate's enable [$enable_net getName]"
  }
  set larger [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
  if {$larger eq "NULL"} {
    error "no ICGx5_ASAP7_75t_R"
  }
  $root_gate swapMaster $larger

  # Six rows under the pin, beside the pin buffer's place
  set pin_box  [$clock_pin getBBox]
  set core     [$block getCoreArea]
  set site_x   [ord::microns_to_dbu 0.054]
  set row_y    [ord::microns_to_dbu 0.27]
  set target_x [expr {([$pin_box xMin] / $site_x) * $site_x}]
  set target_y [expr {[$core yMin] + (([$core yMax] - 6 * $row_y - [$core yMin]) / $row_y) * $row_y}]
  foreach {inst offset} [list $root_gate 0 $enable_driver -24] {
    $inst setLocation [expr {$target_x + $offset * $site_x}] $target_y
    $inst setPlacementStatus PLACED
  }
  lassign [$root_gate getLocation] gate_x gate_y
  puts [format "Root gate %s at (%.3f, %.3f), enable driver %s beside it" [$larger getName] \
    [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] [$enable_driver getName]]
}

source $::env(GUSTO_FLOW)/gusto_engine_revd/pre_cts.tcl
