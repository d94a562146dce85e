# ============================================================================
# pre_cts.tcl
# Engine clock pins off the tree, clock wire model
# ============================================================================

set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Engine clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the engines on a macro tree of their own and
# ignores any latency set on their pins. Their clock pins are taken off the
# clock here and driven near the root once the register tree is built.
set block [ord::get_db_block]

set ::engine_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "[$inst getName] has no connected clk pin"
  }
  lappend ::engine_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
if {[llength $::engine_clock_pins] < 2} {
  error "expected at least two engine clock pins, found [llength $::engine_clock_pins]"
}
puts "Took [llength $::engine_clock_pins] engine clock pins off the clock: $::engine_clock_pins"
