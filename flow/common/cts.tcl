source flow/common/setup.tcl
read_design_db $build/4_place.odb
read_flow_constraints

# a level with its own clock structure builds the tree itself
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
} else {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets
}

# the tree builder can leave the root of a gated branch over the fanout limit (r30: 16 loads in an engine)
source flow/common/clock_split.tcl
lassign [split_clock_nets [[ord::get_db] findMaster $cts_root_buffer] 1e9] split_count clock_buffers
puts "clock nets split $split_count, clock buffers $clock_buffers"
detailed_placement

# Port budgets follow the tree: the SDC is read again once it stands, and then counts from the
# registers' mean arrival.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
puts [format "after the tree: setup %.3f ns, hold %.3f ns" \
  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
  [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]

# electrical repair, setup, then hold at both corners
repair_design -slew_margin $slew_margin
source flow/common/rebuffer.tcl
set sequence [expr {[info exists repair_sequence] ? $repair_sequence : "unbuffer,sizeup,swap,buffer,clone"}]
lassign [repair_setup_rebuffered $sequence] added chained
repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists hold_options] ? $hold_options : {}}]

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
save_stage 5_cts

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
report_checks -path_delay max -group_path_count 5 -format end > $build/5_cts_setup.rpt
report_checks -path_delay max -digits 3 >> $build/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/5_cts_hold.rpt
report_checks -path_delay min -digits 3 >> $build/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_cts_electrical.rpt

set block [ord::get_db_block]
set report [open $build/5_cts.rpt w]
puts $report [format "setup_wns_slow_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
puts $report [format "setup_tns_slow_ns %.3f" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $report [format "hold_wns_slow_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $slow min]}]]
puts $report [format "hold_wns_fast_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
puts $report [format "clock_mean_arrival_slow_ns %.3f" [mean_clock_arrival clk slow]]
puts $report [format "clock_mean_arrival_fast_ns %.3f" [mean_clock_arrival clk fast]]
puts $report [format "utilization_pct %.1f" [expr {100 * [rsz::utilization]}]]
puts $report "instances [llength [$block getInsts]]"
puts $report "repair_buffers_added $added"
puts $report "chained_buffers_removed $chained"
close $report
