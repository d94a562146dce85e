# ============================================================================
# pre_cts.tcl
# Revision D engine clock sinks set aside for the tree
# ============================================================================

# Clock wires are estimated on M5, whose resistance is well under the
# platform's clock default.
set_wire_rc -clock -layer M5

set block     [ord::get_db_block]
set root_gate [$block findInst u_ctrl.u_clock_gate.u_icg]
if {$root_gate eq "NULL"} {
  error "no root clock gate u_ctrl.u_clock_gate.u_icg"
}
set gated_net [[$root_gate findITerm GCLK] getNet]

# ----------------------------------------------------------------------------
# SRAM clock pins and history bank gates
# ----------------------------------------------------------------------------
# The automaton table and the 128x64 SRAM hang on the root gate's net, and
# each history bank on its own gate. The builder would give the SRAMs a
# macro tree a few levels shallower than the register tree, and would take
# each bank gate as a register sink one gate delay ahead of its macro. All
# four are taken off here and hung on the built tree by post_cts.tcl.
set ::sram_clock_pins {}
set ::bank_gate_pins  {}
foreach iterm [$gated_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match fakeram7_* $master_name]} {
    lappend ::sram_clock_pins $iterm
  } elseif {[string match ICG* $master_name] && [string match *u_history.u_bank*_gate* [$inst getName]]} {
    lappend ::bank_gate_pins $iterm
  }
}
if {[llength $::sram_clock_pins] != 2} {
  error "expected two SRAM clock pins on [$gated_net getName], found [llength $::sram_clock_pins]"
}
if {[llength $::bank_gate_pins] != 2} {
  error "expected two history bank gates on [$gated_net getName], found [llength $::bank_gate_pins]"
}
foreach iterm [concat $::sram_clock_pins $::bank_gate_pins] {
  $iterm disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins and [llength $::bank_gate_pins] bank gates off [$gated_net getName]"
