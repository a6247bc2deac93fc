source flow/common/setup.tcl
source flow/common/repair_steps.tcl
source flow/common/leaf_skew.tcl
read_routed 6_repair
set report [open $build/6_hold.rpt w]
puts $report [slack_line "rerouted"]
set pieces [nets_in_pieces]
puts $report "nets in pieces after extraction [dict size $pieces]"

set before [cell_states]
remove_fillers
global_route -start_incremental

# The slow edges that the second round's reroute left are buffered first.
buffer_slow_edges $report round3_load
repair_design -slew_margin $slew_margin

skew_failing_leaves $report

# Sizing only: its moves keep every net and its extracted wire, so its estimate holds. Pin swaps are left
# out, because a swapped pin has no extracted wire: in run r45 62 swaps took the estimate from -0.311 to
# +0.013 ns, and the extracted result stayed at -0.466 ns. Long clock leaves are not split here, since a
# split after the hold repair left run r44's hold miss.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup" -skip_pin_swap

# Hold is repaired once more on the second round's extracted wires, keeping setup. That round splits long
# clock leaves after its own hold repair has judged their new nets without wire: in run r44 a split leaf of
# the carry table's ring arrived 0.22 ns later and left a 4 ps hold miss at the fast corner.
set final_hold_margin 0.03
repair_timing -hold -hold_margin $final_hold_margin
puts $report [slack_line "repaired, new nets without wire"]

legalize_changed $before
set touched [dict merge [changed_nets $before] $pieces]
puts $report "nets rerouted [dict size $touched]"
reroute_nets $touched 6_hold
close $report
save_stage 6_hold
