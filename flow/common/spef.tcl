# The kit's rules give nominal wire capacitance. The slow corner is timed with 12% more and the fast corner
# with 12% less, as the sign-off corners are, through the unit line of a copy for each corner.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

proc write_corner_spef {nominal_file corner_file corner} {
  set scale [dict get $::corner_capacitance $corner]
  set nominal [open $nominal_file r]
  set scaled [open $corner_file w]
  while {[gets $nominal line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      lassign $line key value unit
      puts $scaled "*C_UNIT [expr {$value * $scale}] $unit"
      break
    }
    puts $scaled $line
  }
  if {[eof $nominal]} {
    error "no capacitance unit in $nominal_file"
  }
  fcopy $nominal $scaled
  close $nominal
  close $scaled
}
