source flow/common/setup.tcl
if {$::env(STAGE) eq "1_synth"} {
  read_verilog $build/1_synth.v
  link_design $top
} else {
  read_design_db $build/$::env(STAGE).odb
}
set failures {}

# A name in the SDC that matches nothing fails here, where STA would only warn: each pattern of each
# object query must find something.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set flags [lsearch -all -inline -glob $args -*]
    set patterns [lsearch -all -inline -not -glob $args -*]
    if {"-quiet" ni $flags} {
      foreach pattern [concat {*}$patterns] {
        if {![llength [strict_QUERY -quiet {*}[lsearch -all -inline -not $flags -quiet] $pattern]]} {
          lappend ::failures "QUERY $pattern matches nothing"
        }
      }
    }
    return [strict_QUERY {*}$args]
  }]
}

# constraints of one mode: nothing unclocked or unconstrained
read_sdc $::env(CHECK_SDC)
if {![check_setup -verbose]} {
  lappend failures "check_setup fails with $::env(CHECK_SDC)"
}

if {[llength $failures]} {
  puts "CI checks failed:"
  foreach failure [lrange $failures 0 49] {
    puts "  $failure"
  }
  exit 1
}
puts "CI checks passed"
