# ============================================================================
# save_picture.tcl
# Placement picture of a level without its grid
# ============================================================================

read_db $::env(PICTURE_ODB)

# The supply straps would cover the cells, so they are dropped from this
# session's copy before the picture is taken. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -width 800 $::env(PICTURE_PNG)
