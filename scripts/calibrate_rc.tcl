# Wire capacitance of the flow's global-route estimate against the extraction of the same routed database,
# over every signal net with a driver and a load. The ratio sets the estimate's factor in layer_rc.tcl.
source flow/common/setup.tcl
read_design_db $build/$::env(CAL_STAGE).odb
read_flow_constraints
set slow [sta::find_scene slow]

set nets {}
foreach net [get_nets -hierarchical *] {
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  lappend nets $net
}
if {![llength $nets]} {
  error "no signal nets"
}

estimate_parasitics -global_routing
set estimate {}
foreach net $nets {
  dict set estimate $net [$net wire_capacitance $slow max]
}

# the nominal extraction, read as both corners' parasitics
read_spef $build/$::env(CAL_STAGE).spef
set bins {10 50 200 1000 1e9}
set sums {}
set total_estimate 0.0
set total_extracted 0.0
foreach net $nets {
  set guess [dict get $estimate $net]
  set real [$net wire_capacitance $slow max]
  set total_estimate [expr {$total_estimate + $guess}]
  set total_extracted [expr {$total_extracted + $real}]
  # bins by extracted capacitance in fF
  set fF [expr {$real * 1e15}]
  foreach bin $bins {
    if {$fF < $bin} {
      dict set sums $bin [list {*}[expr {[dict exists $sums $bin] ? [dict get $sums $bin] : {0 0.0 0.0}}]]
      lassign [dict get $sums $bin] count sum_guess sum_real
      dict set sums $bin [list [incr count] [expr {$sum_guess + $guess}] [expr {$sum_real + $real}]]
      break
    }
  }
}
if {$total_estimate <= 0} {
  error "the estimate has no wire capacitance"
}
puts [format "nets %d, estimate %.1f pF, extracted %.1f pF, extracted/estimate %.3f" [llength $nets] \
  [expr {$total_estimate * 1e12}] [expr {$total_extracted * 1e12}] [expr {$total_extracted / $total_estimate}]]
foreach bin $bins {
  if {![dict exists $sums $bin]} {
    continue
  }
  lassign [dict get $sums $bin] count sum_guess sum_real
  puts [format "  extracted below %6s fF: %6d nets, extracted/estimate %.3f" $bin $count \
    [expr {$sum_guess > 0 ? $sum_real / $sum_guess : 0}]]
}
