# supplies: the banks' periphery (VDD!) and array (VDDARRAY!) both run from the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails up to TopMetal1 stripes, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 stripes across each bank reach its upright Metal4 supply pins; the 10.08 um pitch puts several
# VDD stripes over the periphery part of VDD!, which covers only the third of the bank by its pins
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE -halo {2 2 2 2} \
  -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 10.08 -offset 2.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
