source flow/common/setup.tcl

read_verilog $build/1_synth.v
link_design $top
source $platform/setRC.tcl
set_dont_use $dont_use_cells
read_flow_constraints

# ABC's buffers go, the placer and repair_design buffer from the layout
remove_buffers

# one tie cell for each load
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout [get_lib_pins */$tie]
}

source flow/$level/floorplan.tcl

report_design_area
save_stage 2_floorplan
