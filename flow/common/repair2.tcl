source flow/common/setup.tcl
source flow/common/repair_steps.tcl
source flow/common/clock_split.tcl
read_routed 6_repair1
set report [open $build/6_repair.rpt w]
puts $report [slack_line "rerouted"]
set pieces [nets_in_pieces]
puts $report "nets in pieces after extraction [dict size $pieces]"

set block [ord::get_db_block]
set before [cell_states]

remove_fillers
global_route -start_incremental

# The first round's reroute can lengthen a clock leaf that was just under the limit, as r39's 876 um leaf of
# the APB read-data registers went from 0.171 to 0.243 ns at the slow corner, so its slews are checked again.
lassign [split_clock_nets [[ord::get_db] findMaster $cts_root_buffer]] split_count clock_buffers
puts $report "clock nets split $split_count, clock buffers $clock_buffers"

buffer_macro_outputs $report
buffer_slow_edges $report

# Sizing and pin swaps only, then hold without giving up setup: the first round's hold repair was allowed
# to break setup, and its buffers loaded the paths that are now the worst.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup,swap"
set routed_hold_margin 0.05
repair_timing -hold -hold_margin $routed_hold_margin
puts $report [slack_line "repaired, new nets without wire"]

legalize_changed $before
set touched [changed_nets $before]
set touched [dict merge $touched $pieces]
puts $report "nets rerouted [dict size $touched]"
reroute_nets $touched 6_repair
close $report
save_stage 6_repair
