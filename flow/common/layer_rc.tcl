# Wire RC of the estimates, for each corner as sign-off extracts it. The platform's values are nominal and
# stop at Metal5, so TopMetal1 and TopMetal2 take theirs from the technology LEF at minimum width.
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one. Against
# the extraction of the routed databases of run r28 (scripts/calibrate_rc.tcl), the global-route estimate
# read 1.08 to 1.12 times low on nets above 50 fF, which carry the setup paths, and 0.80 to 0.94 times
# high on nets of 10 to 50 fF, where most hold paths lie; the slow corner takes the first and the fast
# corner the second.
set layer_rc_nominal {
  Metal1 {8.54576E-03 1e-10}
  Metal2 {2.53519E-03 1.69121E-04}
  Metal3 {1.54329E-03 1.82832E-04}
  Metal4 {6.31424E-04 1.66454E-04}
  Metal5 {6.84051E-04 8.57431E-05}
  TopMetal1 {1.28E-05 1.109E-04}
  TopMetal2 {7.25E-06 9.00E-05}
}
set wire_rc_nominal {
  signal {2.07259E-03 1.73072E-04}
  clock {2.48603E-03 1.44812E-04}
}
set corner_wire_capacitance {slow 1.23 fast 0.76}

# the kit update raises the capacitance of Metal1 to Metal5 wires
set update_scale {}
if {[info exists ::env(KIT_UPDATED)] && [string is true -strict $::env(KIT_UPDATED)]} {
  source eco/kit_update.tcl
  foreach layer $wire_cap_layers {
    dict set update_scale $layer $wire_cap_scale
  }
}

dict for {corner scale} $corner_wire_capacitance {
  dict for {layer rc} $layer_rc_nominal {
    lassign $rc resistance capacitance
    set update [expr {[dict exists $update_scale $layer] ? [dict get $update_scale $layer] : 1.0}]
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale * $update}]
  }
  dict for {kind rc} $wire_rc_nominal {
    lassign $rc resistance capacitance
    set update [expr {[dict size $update_scale] ? $wire_cap_scale : 1.0}]
    set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale * $update}]
  }
  foreach {via resistance} {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
}
