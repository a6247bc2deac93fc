# Router's copy of the technology LEF, with Via1 to Via4 cuts at least 0.23 um apart. Sign-off's
# extraction reads the kit's magic rules, which close gaps of up to 0.22 um between cuts so that via
# arrays become one contact, and so it joined two nets whose Via1 cuts stood exactly 0.22 um apart, the
# kit's minimum, in run r30.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set output [lindex $argv 0]
set cut_layers {Via1 Via2 Via3 Via4}
set cut_spacing 0.23

set file [open $platform/lef/sg13g2_tech.lef]
set lines [split [read $file] "\n"]
close $file

set layer ""
set changed {}
set copy {}
foreach line $lines {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
  if {$layer in $cut_layers && [regexp {^(\s*SPACING\s+)0\.22(\s*;\s*)$} $line -> head tail]} {
    set line $head$cut_spacing$tail
    lappend changed $layer
  }
  lappend copy $line
}
if {[lsort $changed] ne [lsort $cut_layers]} {
  error "cut spacing changed on {$changed}, expected one line on each of {$cut_layers}"
}

file mkdir [file dirname $output]
set file [open $output w]
puts -nonewline $file [join $copy "\n"]
close $file
puts "$output: cut spacing $cut_spacing um on $changed"
