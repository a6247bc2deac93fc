source flow/common/setup.tcl
read_design_db $build/5_groute.odb
set ::clock_tree_built 1
read_flow_constraints

if {![grt::have_routes]} {
  error "$build/5_groute.odb holds no global routes"
}
detailed_route -output_drc $build/6_route_drc.rpt -output_maze $build/6_route_maze.log -verbose 1

# Where the detailed routes still break the antenna rules, the filler makes way for diodes and the
# touched nets are routed again.
set rounds 0
while {[check_antennas -report_file $build/6_route_antennas.rpt] && $rounds < 3} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 3
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/6_route_drc.rpt -output_maze $build/6_route_maze.log -verbose 1
  incr rounds
}
check_placement -verbose
if {![design_is_routed -verbose]} {
  error "unrouted nets remain"
}
save_stage 6_route
