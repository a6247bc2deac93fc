source flow/common/setup.tcl
source flow/common/repair_steps.tcl
source flow/common/clock_split.tcl
source flow/common/leaf_skew.tcl
source eco/kit_update.tcl
source eco/eco_round.tcl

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

eco_round $report $before eco_load 6_eco
close $report
save_stage 6_eco
