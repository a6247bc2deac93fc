source flow/common/setup.tcl
read_design_db $build/$::env(ROUTED_STAGE).odb

# database, DEF and netlist go out before extraction, which drops the router's patches
global_connect
save_stage 6_final
write_def $build/6_final.def
set physical [lmap master [[lindex [[ord::get_db] getLibs] 0] getMasters] {
  expr {[$master getType] eq "CORE_SPACER" ? [$master getName] : [continue]}
}]
write_verilog -remove_cells $physical $build/6_final.v

# extracted timing at both corners, with the corners' wire capacitance as sign-off scales it
source flow/common/spef.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
foreach corner {slow typ fast} {
  write_corner_spef $build/6_final.spef $build/6_final_$corner.spef $corner
}
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef
set ::clock_tree_built 1
read_flow_constraints

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
report_checks -path_delay max -group_path_count 5 -format end > $build/6_final_setup.rpt
report_checks -path_delay max -digits 3 >> $build/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/6_final_hold.rpt
report_checks -path_delay min -digits 3 >> $build/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.rpt

set block [ord::get_db_block]
set report [open $build/6_final.rpt w]
puts $report [format "setup_wns_slow_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
puts $report [format "setup_tns_slow_ns %.3f" [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $report [format "hold_wns_slow_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $slow min]}]]
puts $report [format "hold_wns_fast_ns %.3f" [expr {1e9 * [sta::worst_slack_scene $fast min]}]]
puts $report [format "clock_mean_arrival_slow_ns %.3f" [mean_clock_arrival clk slow]]
puts $report [format "clock_mean_arrival_fast_ns %.3f" [mean_clock_arrival clk fast]]
puts $report "instances [llength [$block getInsts]]"
close $report
