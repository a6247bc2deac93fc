set level $::env(LEVEL)
set top $::env(TOP)
set build $::env(BUILD)
set view $::env(VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)
set rcx_rules [expr {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne "" ? $::env(RCX_RULES) : "$platform/rcx_patterns.rules"}]

read_db $build/$::env(VIEW_STAGE).odb

# abstract: every layer that the block uses is blocked whole, pins and supply stripes stay open
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
  exit
}

# One corner a session: with several loaded, every view takes the slow clock-to-output.
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $view] cell_lib macro_corner
read_liberty $platform/lib/$cell_lib.lib
foreach macro $::env(MACROS) {
  read_liberty $sram/lib/${macro}_$macro_corner.lib
}
source $platform/setRC.tcl

# The clock port gets no driving cell, because write_timing_model adds its delay to every arc.
set file [open $::env(SDC_FUNC)]
set constraints [read $file]
close $file
set drives [regsub -all {(set_driving_cell[^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$drives == 0} {
  error "no set_driving_cell on all_inputs in $::env(SDC_FUNC)"
}
set file [open $build/views_$view.sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $build/views_$view.sdc

# scan_en and test_mode free, so that the model has the shift arcs too
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
lassign $test_input_delay least most
set_input_delay -clock clk -max $most $test_controls
set_input_delay -clock clk -min $least $test_controls

# A routed level is extracted, and the extraction reaches the timer only through a SPEF: without one the
# model had no wire load, and its clock-to-output was 0.46 ns short of the engine's own timing. Clocks
# are propagated first, since the estimate leaves ideal clock nets out.
if {![string match {[1-4]_*} $::env(VIEW_STAGE)]} {
  set_propagated_clock [all_clocks]
}
if {[string match 6_* $::env(VIEW_STAGE)]} {
  source flow/common/spef.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build/views.spef
  write_corner_spef $build/views.spef $build/views_$view.spef $view
  read_spef $build/views_$view.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
set lib $build/${top}_$view.lib
write_timing_model -library_name ${top}_$view -cell_name $top $lib

# The model lists the supplies as signal inputs: make them supply pins, so that synthesis and STA leave them out.
set file [open $lib]
set model [read $file]
close $file
set voltage [dict get {slow 1.08 typ 1.20 fast 1.32} $view]
set found [regsub {\n(\s*nom_voltage[^\n]*\n)} $model "\n\\1  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n" model]
foreach {net type} {VDD primary_power VSS primary_ground} {
  incr found [regsub "pin\\(\"$net\"\\) \{\[^\}\]*\}" $model \
    "pg_pin(\"$net\") \{\n      pg_type : $type;\n      voltage_name : $net;\n    \}" model]
}
if {$found != 3} {
  error "supply pins of $lib not found"
}
set file [open $lib w]
puts -nonewline $file $model
close $file
