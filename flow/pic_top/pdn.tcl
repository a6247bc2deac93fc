# supplies: cells, the SRAMs' periphery and array, and the engines all run from the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails up to TopMetal1 stripes, which the engines cut, and TopMetal2 straps across the whole die,
# the only layer that the top uses over an engine
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 100.8 -offset 25.2 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# engines: their TopMetal1 supply stripes join the TopMetal2 straps above them
define_pdn_grid -name engines -macro -cells pic_engine -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 stripes across their upright Metal4 supply pins, up to the TopMetal1 stripes
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -pitch 10.08 -offset 2.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
