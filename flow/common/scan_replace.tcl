source flow/common/setup.tcl
read_design_db $build/2_floorplan.odb
read_flow_constraints

# on IHP, scan_replace crashes once the power grid exists
scan_replace

save_stage 2_scan
