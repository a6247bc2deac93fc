source flow/common/setup.tcl
read_design_db $build/4_1_global_place.odb
read_flow_constraints
estimate_parasitics -placement

# a level with long buses between hardened blocks places their repeaters before any repair
set repeaters {}
if {[file exists flow/$level/bus_repeaters.tcl]} {
  source flow/$level/bus_repeaters.tcl
}

# electrical repair, then setup
repair_design
source flow/common/rebuffer.tcl
set sequence [expr {[info exists repair_sequence] ? $repair_sequence : "unbuffer,sizeup,swap,buffer,clone"}]
lassign [repair_setup_rebuffered $sequence] added chained
foreach name $repeaters {
  unset_dont_touch [get_cells $name]
}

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

# slack from the placement estimate, taken before the global route replaces it
set setup_wns [sta::worst_slack_scene $slow max]
set setup_tns [sta::total_negative_slack_scene_cmd $slow max]
set hold_wns [sta::worst_slack_scene $fast min]

# Global route for the congestion estimate only; the report file is written only where demand exceeds capacity.
# A level may cap the rip-up rounds, which otherwise run to 50 on a congested die.
file delete $build/4_place_congestion.rpt
set rounds [expr {[info exists congestion_iterations] ? $congestion_iterations : 50}]
global_route -congestion_report_file $build/4_place_congestion.rpt -allow_congestion -congestion_iterations $rounds -verbose
set overflow 0
if {[file exists $build/4_place_congestion.rpt]} {
  set congestion [open $build/4_place_congestion.rpt]
  set overflow [llength [regexp -all -inline -line {^violation} [read $congestion]]]
  close $congestion
}

set block [ord::get_db_block]
set report [open $build/4_place.rpt w]
puts $report [format "setup_wns_slow_ns %.3f" [expr {1e9 * $setup_wns}]]
puts $report [format "setup_tns_slow_ns %.3f" [expr {1e9 * $setup_tns}]]
puts $report [format "hold_wns_fast_ns %.3f" [expr {1e9 * $hold_wns}]]
puts $report [format "utilization_pct %.1f" [expr {100 * [rsz::utilization]}]]
puts $report "instances [llength [$block getInsts]]"
puts $report "congested_gcells $overflow"
puts $report "bus_repeaters [llength $repeaters]"
puts $report "repair_buffers_added $added"
puts $report "chained_buffers_removed $chained"
close $report
