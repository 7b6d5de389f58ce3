# ============================================================================
# pdn.tcl: partition grid from Metal1 rails to TopMetal1 supply pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid; its TopMetal1 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 stripes stay 1.6 um wide, centred between two rails. Wider ones, or
# ones at half the pitch, cost the rails beside them their stacked vias to
# TopMetal1 (PDN-0179, unrepaired channels). Placed 0.55 um higher, a stripe
# lies 0.23 um from a rail's via stack, under the 0.24 um that rule M5.e sets
# beside a wide line, and pdngen does not check that rule.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 75.6 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, out of the
# stock grid's reach. Metal5 stripes cross them with the nets alternating
# every 10 um, so the short VDD! pins along the bottom 39 um get two VDD
# stripes of their own.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
  -voltage_domains CORE -halo $::env(ULTA_SITE_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
