# ============================================================================
# pre_cts.tcl
# SRAM clock pins off the tree, clock wire model
# ============================================================================

# Clock wires are estimated on M5, whose resistance is well under the
# platform's clock default. Global route does not hold clock nets to M5
# (set_routing_layers -clock changed no route), so the tree's latency is
# read again there.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, a few
# levels shallower than the register tree. Their clock pins are taken off the
# gated clock here and given register-tree leaves once the tree is built.
set block [ord::get_db_block]

set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
if {[llength $clock_gates] != 1} {
  error "expected one clock gate, found [llength $clock_gates]"
}
set gated_clock [[lindex $clock_gates 0] findITerm GCLK]
set gated_net [$gated_clock getNet]

set ::sram_clock_pins {}
foreach iterm [$gated_net getITerms] {
  set inst [$iterm getInst]
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    lappend ::sram_clock_pins $iterm
  }
}
if {[llength $::sram_clock_pins] == 0} {
  error "no SRAM clock pin on [$gated_net getName]"
}

foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off [$gated_net getName]"
