source flow/common/setup.tcl
read_design_db $build/5_cts.odb
set ::clock_tree_built 1
read_flow_constraints

# Metal2 and Metal3 carry the pin access, so they are given fewer tracks: detailed routing then runs faster
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc slack_line {stage} {
  return [format "%s: setup %.3f ns (total %.3f), hold %.3f ns slow, %.3f ns fast" $stage \
    [expr {1e9 * [sta::worst_slack_scene $::slow max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $::slow max]}] \
    [expr {1e9 * [sta::worst_slack_scene $::slow min]}] \
    [expr {1e9 * [sta::worst_slack_scene $::fast min]}]]
}

if {[file exists flow/$level/diodes.tcl]} {
  source flow/$level/diodes.tcl
}
# A level may cap the rip-up rounds and leave a few overflowing gcells to the detailed router.
pin_access
file delete $build/5_groute_congestion.rpt
if {[info exists route_congestion_iterations]} {
  global_route -congestion_report_file $build/5_groute_congestion.rpt -verbose \
    -congestion_iterations $route_congestion_iterations -allow_congestion
} else {
  global_route -congestion_report_file $build/5_groute_congestion.rpt -verbose
}
estimate_parasitics -global_routing
set report [open $build/5_groute.rpt w]
puts $report [slack_line "global route"]

# Repair from the routed estimate, then reroute what the legalizer moved. A level may leave timing repair,
# or all repair, to the stage after routing, which works on extracted parasitics.
if {![info exists groute_repair] || $groute_repair} {
  repair_design -slew_margin $slew_margin
  if {![info exists groute_timing_repair] || $groute_timing_repair} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,clone"
    repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists hold_options] ? $hold_options : {}}]
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_groute_congestion_repair.rpt
  estimate_parasitics -global_routing
  puts $report [slack_line "after repair"]
}

# diodes where the routes break the antenna rules, then filler in every gap left; a level that leaves
# repair to the routed stage has its antennas repaired after detailed routing
if {![info exists groute_repair] || $groute_repair} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 20
}
filler_placement $fill_cells
global_connect
check_placement -verbose
estimate_parasitics -global_routing
puts $report [slack_line "with diodes and filler"]

set overflow 0
foreach file [glob -nocomplain $build/5_groute_congestion*.rpt] {
  set congestion [open $file]
  incr overflow [llength [regexp -all -inline -line {^violation} [read $congestion]]]
  close $congestion
}
puts $report "congested_gcells $overflow"
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
close $report
save_stage 5_groute

report_checks -path_delay max -group_path_count 5 -format end > $build/5_groute_setup.rpt
report_checks -path_delay max -digits 3 >> $build/5_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/5_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_groute_electrical.rpt
