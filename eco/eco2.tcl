source flow/common/setup.tcl
source flow/common/repair_steps.tcl
source eco/kit_update.tcl
source eco/eco_round.tcl

# The ECO's second round works on the first round's own extraction under the kit update, for what the
# first round's estimates of its rerouted nets missed (run r34: +0.003 ns at the top before the reroute,
# -0.032 ns after it). A level that the first round left with no setup, hold, slew or capacitance miss
# is saved unchanged. Fanout is not counted here, since sta::max_fanout_violation_count stops this
# OpenROAD with signal 11 (in CheckFanouts::check); sign-off checks it.
read_routed 6_eco
set report [open $build/6_eco2.rpt w]
puts $report [slack_line "first round, extracted"]

set misses [dict create \
  setup_slow [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0}] \
  hold_slow [expr {[sta::worst_slack_scene [sta::find_scene slow] min] < 0}] \
  hold_fast [expr {[sta::worst_slack_scene [sta::find_scene fast] min] < 0}] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts $report "misses after the first round: $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
  puts $report "no second round: the first round's database is saved unchanged"
  close $report
  save_stage 6_eco2
  exit
}

eco_round $report [cell_states] eco2_load 6_eco2
close $report
save_stage 6_eco2
