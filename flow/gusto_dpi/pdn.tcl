# ============================================================================
# pdn.tcl
# Top power grid up to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Band grid
# ----------------------------------------------------------------------------
# The lower layers are cut around the engines and reach only the band. M8
# and M9 run over everything and are the top's supply pins, fed at the bump
# sites.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.4   -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.4   -pitch 20.0 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default via arrays above M6 break the kit's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Engine grid
# ----------------------------------------------------------------------------
# Each engine's M7 straps are its supply pins and meet the top's M8 straps.
set block_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $block_masters} {
    lappend block_masters [$master getName]
  }
}

define_pdn_grid -name engine -voltage_domains CORE -macro -cells $block_masters \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid engine -layers {M7 M8} -cut_pitch 0.114
