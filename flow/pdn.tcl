# ----------------------------------------------------------------------------
# pdn.tcl : core ring, mesh, rails and SRAM straps
# ----------------------------------------------------------------------------

# Supply connections
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
# The ring takes its supply from the three VDD and three VSS pads.
define_pdn_grid -name {core_grid} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid {core_grid} -layers {TopMetal1 TopMetal2} -widths {5.0} -spacings {2.0} \
  -core_offsets {4.5} -connect_to_pads
add_pdn_stripe -grid {core_grid} -layer {Metal1} -width {0.44} -pitch {7.56} -offset {0} \
  -followpins -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal1} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_stripe -grid {core_grid} -layer {TopMetal2} -width {2.2} -pitch {75.6} -offset {13.6} \
  -extend_to_core_ring
add_pdn_connect -grid {core_grid} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core_grid} -layers {TopMetal1 TopMetal2}

# SRAM straps
# The SRAMs' supply pins run upright on Metal4. Horizontal Metal5 straps of
# 2.4 um, a pair every 20 um, cross them and leave about 70% of the Metal5
# tracks over the SRAM to the buses that cross it.
define_pdn_grid -name {sram_grid} -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains {CORE} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {sram_grid} -layer {Metal5} -width {2.4} -spacing {7.6} -pitch {20.0} \
  -offset {5.0}
add_pdn_connect -grid {sram_grid} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram_grid} -layers {Metal5 TopMetal1}
