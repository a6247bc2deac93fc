source flow/common/setup.tcl
source flow/common/repair_steps.tcl
read_routed 6_repair1
set report [open $build/6_repair.rpt w]
puts $report [slack_line "rerouted"]

set block [ord::get_db_block]
set before [cell_states]

remove_fillers
global_route -start_incremental

# SRAM outputs near their capacitance limit get a buffer beside the pin. repair_design leaves them, since
# its rebuffering fails under the incremental global route (RSZ-0075), and the long-wire buffers of the
# first round can stand hundreds of microns from the macro. The read-data pins allow 64 fF at the slow
# corner; the check is at three quarters of that, because the reroute and the hold repair below add load
# after it (r23 left A_DOUT[27] of the finger table at 67.5 fF).
set macro_load 48e-15
set macro_buffer [lindex [get_lib_cells sg13g2_buf_4] 0]
set macro_buffers 0
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACROS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[sta::Net_capacitance [get_nets -of_objects $pin] [sta::find_scene slow] max] <= $macro_load} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $macro_buffer \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name macro_output_buffer$macro_buffers -net_name macro_output$macro_buffers
    incr macro_buffers
  }
}
puts $report "macro output buffers $macro_buffers"

# Drivers on failing setup paths with a slow output edge get a buffer beside them, the rebuffering that setup
# repair cannot do on a routed database: a buf_8 above 150 fF, else a buf_4. The engines' partial-sum
# outputs are among them (r22: prt_valid of engine 1 at 372 fF and a 1.18 ns edge). Paths from top-level
# ports are left out: the flow leaves scan_en free, and sign-off holds it constant.
set slow_edge 0.4
set heavy_load 150e-15
set heavy_buffer [lindex [get_lib_cells sg13g2_buf_8] 0]
set light_buffer [lindex [get_lib_cells sg13g2_buf_4] 0]
set heavy {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  if {[[get_property $path_end startpoint] is_top_level_port]} {
    continue
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $slow_edge} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set heavy [get_full_name $pin] [list $net [sta::Net_capacitance $net [sta::find_scene slow] max]]
  }
}
set heavy_buffers 0
dict for {name entry} $heavy {
  lassign $entry net load
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
  insert_buffer -net $net -buffer_cell [expr {$load > $heavy_load ? $heavy_buffer : $light_buffer}] \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
    -buffer_name heavy_load_buffer$heavy_buffers -net_name heavy_load$heavy_buffers
  incr heavy_buffers
}
puts $report "heavy load buffers $heavy_buffers"

# Sizing and pin swaps only, then hold without giving up setup: the first round's hold repair was allowed
# to break setup, and its buffers loaded the paths that are now the worst.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "sizeup,swap"
set routed_hold_margin 0.05
repair_timing -hold -hold_margin $routed_hold_margin
puts $report [slack_line "repaired, new nets without wire"]

legalize_changed $before
set touched [changed_nets $before]
puts $report "nets rerouted [dict size $touched]"
reroute_nets $touched 6_repair
close $report
save_stage 6_repair
