set level $::env(LEVEL)
set top $::env(TOP)
set build $::env(BUILD)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# One mode and one corner a session, as sign-off times them: with both corners loaded the fast
# corner took the slow corner's latencies of the hardened blocks.
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_lib macro_corner
read_liberty $platform/lib/$cell_lib.lib
foreach macro $::env(MACROS) {
  read_liberty $sram/lib/${macro}_$macro_corner.lib
}
set hard_suffix [expr {[info exists ::env(HARD_SUFFIX)] ? $::env(HARD_SUFFIX) : ""}]
foreach block $::env(HARD_BLOCKS) {
  read_liberty build/$block$hard_suffix/${block}_$corner.lib
}
read_db $build/6_final.odb
read_spef $build/6_final_$corner.spef

set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set_propagated_clock [all_clocks]

set name 6_final_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format end > $build/$name.rpt
report_checks -path_delay max -digits 3 >> $build/$name.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build/$name.rpt
report_checks -path_delay min -digits 3 >> $build/$name.rpt

set figures [open $build/$name.txt w]
puts $figures [format "setup_slack_${mode}_${corner}_ns %.4f" [worst_slack -max]]
puts $figures [format "hold_slack_${mode}_${corner}_ns %.4f" [worst_slack -min]]
puts $figures [format "setup_tns_${mode}_${corner}_ns %.4f" [total_negative_slack -max]]
# the slowest edge at a register's or macro's clock pin: sign-off judges clock slew at the typical corner
set clock_slew 0.0
set clock_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_slew} {
    set clock_slew $slew
    set clock_pin [get_full_name $pin]
  }
}
if {$clock_pin eq ""} {
  error "no clock pin with a slew in $mode $corner"
}
puts $figures [format "clock_slew_${mode}_${corner}_ns %.4f %s" $clock_slew $clock_pin]
close $figures
