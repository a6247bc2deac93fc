source flow/common/setup.tcl
read_design_db $build/4_1_global_place.odb
read_flow_constraints
estimate_parasitics -placement

# electrical repair, then setup
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,clone"

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
save_stage 4_place

# reports: setup at slow, hold at fast, area, and a global route for the overflow estimate
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
report_checks -path_delay max -group_path_count 5 -format end > $build/4_place_setup.rpt
report_checks -path_delay max -digits 3 >> $build/4_place_setup.rpt
report_checks -path_delay min -scenes fast -digits 3 > $build/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_place_electrical.rpt

# global route for the congestion estimate only; the report file is written only where demand exceeds capacity
file delete $build/4_place_congestion.rpt
global_route -congestion_report_file $build/4_place_congestion.rpt -allow_congestion -verbose
set overflow 0
if {[file exists $build/4_place_congestion.rpt]} {
  set congestion [open $build/4_place_congestion.rpt]
  set overflow [llength [regexp -all -inline -line {^violation} [read $congestion]]]
  close $congestion
}

set block [ord::get_db_block]
set report [open $build/4_place.rpt w]
puts $report [format "setup_wns_slow_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
puts $report [format "setup_tns_slow_ns %.3f" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $report [format "hold_wns_fast_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
puts $report [format "utilization_pct %.1f" [expr {100 * [rsz::utilization]}]]
puts $report "instances [llength [$block getInsts]]"
puts $report "congested_gcells $overflow"
close $report
