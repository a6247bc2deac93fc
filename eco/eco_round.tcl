# One repair round of the kit-update ECO on a database whose parasitics were extracted under the update.
# The engine buses and the SRAM outputs carry the added wire capacitance first: slow edges on failing
# paths get a buffer beside their driver, then sizing and pin swaps, then hold with the cells that remain.
# The repair reads the same extraction as sign-off, so the margins cover only the rerouted nets. The
# fill is taken out first; the cells that differ from the states before (cell_states) are legalized and
# their nets routed again as stage.
set eco_setup_margin 0.03
set eco_hold_margin 0.03

proc eco_round {report before buffer_prefix stage} {
  remove_fillers
  global_route -start_incremental

  buffer_macro_outputs $report
  buffer_slow_edges $report $buffer_prefix
  repair_design -slew_margin $::slew_margin
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -sequence "sizeup,swap"
  repair_timing -hold -hold_margin $::eco_hold_margin
  puts $report [slack_line "repaired, new nets without wire"]

  legalize_changed $before
  set touched [changed_nets $before]
  puts $report "nets rerouted [dict size $touched]"
  reroute_nets $touched $stage
}
