# Fails when a register on a port path has a useful-skew buffer in its clock path. The routed repair names
# those buffers buf_<gate>_skew<n>; the port-skew limit holds such registers near the mean clock arrival.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set db_file $::env(CHECK_DB)
set skew_pattern {*_skew[0-9]*}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
set hard_suffix [expr {[info exists ::env(HARD_SUFFIX)] ? $::env(HARD_SUFFIX) : ""}]
foreach block $::env(HARD_BLOCKS) {
  read_liberty build/$block$hard_suffix/${block}_slow.lib
}
read_db $db_file
set block [ord::get_db_block]

# Registers on port paths: captured from an input, or launching to an output, through logic alone. Clocks
# and the scan controls, which are constant in the functional mode, are no data inputs.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk scan_en test_mode}} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set inst [$pin instance]
  if {$inst ne "NULL" && $inst ne [sta::top_instance]} {
    dict set port_registers [sta::sta_to_db_inst $inst] input
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set inst [$pin instance]
  if {$inst ne "NULL" && $inst ne [sta::top_instance]} {
    dict set port_registers [sta::sta_to_db_inst $inst] output
  }
}
if {![dict size $port_registers]} {
  error "no register found on a port path"
}

# clock path of a register, driver by driver up to the port
proc clock_path {inst} {
  set path {}
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 256 && $pin ne "NULL"} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return $path
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $path
    }
    set cell [$driver getInst]
    lappend path [$cell getName]
    set pin [$cell findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$cell findITerm A]
    }
  }
  error "clock path of [$inst getName] longer than 256 cells"
}

set skewed 0
set checked 0
foreach inst [dict keys $port_registers] {
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  incr checked
  set buffers [lsearch -all -inline -glob [clock_path $inst] $skew_pattern]
  if {[llength $buffers]} {
    puts [format "FAIL %s (%s port path): %d skew buffers, %s" $name [dict get $port_registers $inst] \
      [llength $buffers] [lindex $buffers 0]]
    incr skewed
  }
}
puts "port-path registers checked $checked, with skew buffers $skewed"
if {$checked == 0} {
  error "no port-path register has a clock pin"
}
if {$skewed} {
  exit 1
}
