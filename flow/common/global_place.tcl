source flow/common/setup.tcl
read_design_db $build/3_pdn.odb
read_flow_constraints

set mode [expr {$timing_driven_placement ? "-timing_driven" : "-disable_timing_driven"}]
global_placement -density $place_density -routability_driven $mode

# a level with chains of its own order, through hardened blocks for instance, brings its own stitch
if {[file exists flow/$level/scan_stitch.tcl]} {
  source flow/$level/scan_stitch.tcl
} else {
  source flow/common/scan_stitch.tcl
}

# a buffer at every port that switches
buffer_ports -inputs -outputs

global_connect
estimate_parasitics -placement
report_worst_slack -max
save_stage 4_1_global_place
