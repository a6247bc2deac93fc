source eco/kit_update.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set output [lindex $argv 0]
file mkdir $output

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts -nonewline $file [join $lines "\n"]
  close $file
}

proc scaled {value {factor ""}} {
  if {$value == 0} {
    return $value
  }
  if {$factor eq ""} {
    set factor $::wire_cap_scale
  }
  return [format %.10g [expr {$value * $factor}]]
}

proc count {layer args} {
  foreach value $args {
    if {$value != 0} {
      dict incr ::counts $layer
    }
  }
}

proc summary {name} {
  foreach layer $::wire_cap_layers {
    if {![dict exists $::counts $layer]} {
      error "$name: no capacitance of $layer found"
    }
  }
  puts "$name: values scaled on [join [lmap {layer number} $::counts {list $layer $number}] {, }]"
  set ::counts {}
}
set counts {}

# Technology LEF, from the router's copy: the databases carry its cut spacing, and sign-off holds their
# layers to the LEF that its configuration names.
set lef_lines {}
set routing_layers {}
set layer ""
foreach line [read_lines $::env(TECH_LEF)] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
  } elseif {[regexp {^END } $line]} {
    set layer ""
  } elseif {[regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
    lappend routing_layers $layer
  } elseif {$layer in $wire_cap_layers
            && [regexp {^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;\s*)$} $line -> head value tail]} {
    set line $head[scaled $value]$tail
    count $layer $value
  }
  lappend lef_lines $line
}
write_lines $output/sg13g2_tech.lef $lef_lines
summary sg13g2_tech.lef

# Extraction rules. A table is headed "Metal N KIND ...", where N counts the routing layers of the LEF
# from Metal1 and is the layer of the wire that the table describes, whatever lies over or under it. Its
# rows read "spacing coupling fringe resistance", except in RESOVER tables, which hold resistance only
# and whose third column is no capacitance.
proc scale_rules {kit output corner_scale} {
  set rules_lines {}
  set layer ""
  set kind ""
  foreach line [read_lines $kit] {
    if {[regexp {^LayerCount (\d+)} $line -> layer_count] && $layer_count != [llength $::routing_layers]} {
      error "the rules count $layer_count layers, and the LEF has [llength $::routing_layers] routing layers"
    }
    if {[regexp {^Metal (\d+) (\S+)} $line -> number kind]} {
      set layer [lindex $::routing_layers [expr {$number - 1}]]
    } elseif {$kind ne "RESOVER" && ($layer in $::wire_cap_layers || $corner_scale != 1.0)
              && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> spacing coupling fringe resistance]
              && [string is double -strict $spacing]} {
      set factor [expr {($layer in $::wire_cap_layers ? $::wire_cap_scale : 1.0) * $corner_scale}]
      set line "$spacing [scaled $coupling $factor] [scaled $fringe $factor] $resistance"
      if {$layer in $::wire_cap_layers} {
        count $layer $coupling $fringe
      }
    }
    lappend rules_lines $line
  }
  write_lines $output $rules_lines
  summary [file tail $output]
}
scale_rules $platform/rcx_patterns.rules $output/rcx_patterns.rules 1.0

# Sign-off takes its own rules as they are at every corner, so each corner gets a copy with its wire
# capacitance factor built in (every layer), as the flow applies it to the SPEF.
source flow/common/spef.tcl
dict for {corner corner_scale} $corner_capacitance {
  scale_rules $platform/rcx_patterns.rules $output/rcx_patterns_$corner.rules $corner_scale
}

# the flow's layer RC, sourced after the platform's own
set rc_lines {}
foreach line [read_lines $platform/setRC.tcl] {
  if {[regexp {^(set_layer_rc -layer (\S+) .*-capacitance )(\S+)(\s*)$} $line -> head layer value tail]
      && $layer in $wire_cap_layers} {
    set line $head[scaled $value]$tail
    count $layer $value
  }
  lappend rc_lines $line
}
write_lines $output/setRC.tcl $rc_lines
summary setRC.tcl
