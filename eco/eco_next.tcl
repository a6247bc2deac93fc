source flow/common/setup.tcl
source flow/common/repair_steps.tcl
source flow/common/clock_split.tcl
source flow/common/leaf_skew.tcl
source eco/kit_update.tcl
source eco/eco_round.tcl

# The ECO's second and third rounds (ROUND 2 or 3) each work on the previous round's own extraction under
# the kit update, for what that round's estimates of its rerouted nets missed: in run r34 one round took
# the top from -0.086 ns to +0.003 ns before its reroute and -0.032 ns after it, and a second round on
# that database from -0.032 to +0.010 and -0.001 ns. A level that the previous round left with no
# setup, hold, slew or capacitance miss and no port-path register past the port-skew guard is saved
# unchanged. Fanout is not counted here, since
# sta::max_fanout_violation_count stops this OpenROAD with signal 11 (in CheckFanouts::check);
# sign-off checks it.
set round $::env(ROUND)
set previous [dict get {2 6_eco 3 6_eco2} $round]
set stage 6_eco$round
read_routed $previous
set report [open $build/$stage.rpt w]
puts $report [slack_line "round [expr {$round - 1}], extracted"]

set misses [dict create \
  setup_slow [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0}] \
  hold_slow [expr {[sta::worst_slack_scene [sta::find_scene slow] min] < 0}] \
  hold_fast [expr {[sta::worst_slack_scene [sta::find_scene fast] min] < 0}] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count] \
  port_skew [llength [late_port_registers]] \
  pieces [dict size [nets_in_pieces]]]
puts $report "misses after round [expr {$round - 1}]: $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
  puts $report "no round $round: the database of round [expr {$round - 1}] is saved unchanged"
  close $report
  save_stage $stage
  exit
}

eco_round $report [cell_states] eco${round}_load $stage
close $report
save_stage $stage
