# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: ring fed by the supply pads, Metal1 rails, TopMetal1 and TopMetal2 straps
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $::env(CORE_RING_WIDTH) \
  -spacings $::env(CORE_RING_SPACINGS) -core_offsets $::env(CORE_RING_OFFSETS) -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# frame memory: Metal5 straps across each macro reach its Metal4 supply pins
# most VDD! pins stop 38.8 um from the pin edge, so the pitch leaves a strap of each net inside that band in either orientation
define_pdn_grid -macro -name sram_grid -cells RM_IHPSG13_1P_2048x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -spacing 4.0 -pitch 30.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
