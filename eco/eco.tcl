source flow/common/setup.tcl
source flow/common/repair_steps.tcl
source eco/kit_update.tcl

# the frozen database with its parasitics extracted under the kit update
read_routed 6_start
set report [open $build/6_eco.rpt w]
puts $report [slack_line "frozen start, updated kit"]

set block [ord::get_db_block]
set before [cell_states]

# withdrawn cells take the next size up of their kind, or the next size down for the drive-16 buffer
set replacements {
  sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_dlygate4sd2_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1 sg13g2_buf_2
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_16 sg13g2_buf_8
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $withdrawn_cells} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [dict get $replacements $master]]
  incr swapped
}
puts $report "withdrawn cells replaced $swapped"

remove_fillers
global_route -start_incremental

# The engine buses and the SRAM outputs carry the added wire capacitance first: slow edges on failing
# paths get a buffer beside their driver, then sizing and pin swaps, then hold with the cells that remain.
buffer_macro_outputs $report
buffer_slow_edges $report eco_load
repair_design -slew_margin $slew_margin

# The repair reads the same extraction as sign-off, so the margins cover only the rerouted nets.
set eco_setup_margin 0.03
set eco_hold_margin 0.03
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence "sizeup,swap"
repair_timing -hold -hold_margin $eco_hold_margin
puts $report [slack_line "repaired, new nets without wire"]

legalize_changed $before
set touched [changed_nets $before]
puts $report "nets rerouted [dict size $touched]"
reroute_nets $touched 6_eco
close $report
save_stage 6_eco
