set level $::env(LEVEL)
set top $::env(TOP)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# the kit update's ECO reads its hardened blocks from build/BLOCK_eco and extracts with the scaled rules
set hard_suffix [expr {[info exists ::env(HARD_SUFFIX)] ? $::env(HARD_SUFFIX) : ""}]
set rcx_rules [expr {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) ne "" ? $::env(RCX_RULES) : "$platform/rcx_patterns.rules"}]

# kit views
read_lef $::env(TECH_LEF)
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $sram/lef/$macro.lef
}
foreach block $::env(HARD_BLOCKS) {
  read_lef build/$block$hard_suffix/$block.lef
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACROS) {
  read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
}
foreach block $::env(HARD_BLOCKS) {
  read_liberty -corner slow build/$block$hard_suffix/${block}_slow.lib
  read_liberty -corner fast build/$block$hard_suffix/${block}_fast.lib
}

source flow/common/dont_use.tcl

proc read_design_db {file} {
  read_db $file
  source flow/common/layer_rc.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers 0.3
}

# scan_en and test_mode stay free in the flow, so that shift paths are timed and get hold repair;
# they then take the budget of the level's other inputs
proc read_flow_constraints {} {
  read_sdc $::env(SDC_FUNC)
  set test_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $test_controls
  lassign $::test_input_delay least most
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max $most $test_controls
  set_input_delay {*}$outside -min $least $test_controls

  # Sign-off holds both constant in either mode, so their setup is not timed here either: after the tree
  # the repair chased a 2 ns miss from scan_en to a clock gate's test enable, and spent its time there.
  set_false_path -setup -from $test_controls
}

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "saved $::build/$name.odb"
}
