source eco/kit_update.tcl
set copies [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc tokens {line} {
  return [regexp -all -inline {\S+|\s+} $line]
}

# routing layers in LEF order, which numbers them in the extraction rules
set routing_layers {}
set layer ""
foreach line [split [read_text $platform/lef/sg13g2_tech.lef] "\n"] {
  regexp {^LAYER (\S+)} $line -> layer
  if {[regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
    lappend routing_layers $layer
  }
}

# Each classifier takes a line of the kit's file and returns the layer and the token indices of the wire
# capacitances that the update scales on it, or nothing.
proc lef_values {line} {
  if {[regexp {^LAYER (\S+)} $line -> ::lef_layer]} {
    return {}
  }
  set words [tokens $line]
  if {[string trim [lindex $words 0]] eq ""} {
    set words [lrange $words 1 end]
    set offset 1
  } else {
    set offset 0
  }
  if {[lindex $words 0] eq "CAPACITANCE" && [lindex $words 2] eq "CPERSQDIST"} {
    return [list $::lef_layer [expr {$offset + 4}]]
  }
  if {[lindex $words 0] eq "EDGECAPACITANCE"} {
    return [list $::lef_layer [expr {$offset + 2}]]
  }
  return {}
}

proc rules_values {line} {
  if {[regexp {^Metal (\d+) (\S+)} $line -> number ::rules_kind]} {
    set ::rules_layer [lindex $::routing_layers [expr {$number - 1}]]
    return {}
  }
  set words [tokens $line]
  if {$::rules_kind ne "RESOVER" && [llength $words] == 7 && [string is double -strict [lindex $words 0]]} {
    return [list $::rules_layer 2 4]
  }
  return {}
}

proc rc_values {line} {
  set words [tokens $line]
  if {[lindex $words 0] eq "set_layer_rc" && [lindex $words 2] eq "-layer"} {
    set index [lsearch -exact $words -capacitance]
    if {$index < 0} {
      return {}
    }
    return [list [lindex $words 4] [expr {$index + 2}]]
  }
  return {}
}

proc compare {name kit copy classify {corner_scale 1.0}} {
  if {![file isfile $copy]} {
    fail "$name: no copy at $copy"
    return
  }
  set kit_lines [split [read_text $kit] "\n"]
  set copy_lines [split [read_text $copy] "\n"]
  if {[llength $kit_lines] != [llength $copy_lines]} {
    fail "$name: [llength $copy_lines] lines, the kit's file has [llength $kit_lines]"
    return
  }
  set ::lef_layer ""
  set ::rules_layer ""
  set ::rules_kind ""
  set scaled {}
  set equal 0
  set number 0
  foreach kit_line $kit_lines copy_line $copy_lines {
    incr number
    set values [$classify $kit_line]
    set layer [lindex $values 0]
    set positions [expr {$layer in $::wire_cap_layers || ($layer ne "" && $corner_scale != 1.0) ? [lrange $values 1 end] : {}}]
    set factor [expr {($layer in $::wire_cap_layers ? $::wire_cap_scale : 1.0) * $corner_scale}]
    if {![llength $positions]} {
      if {$kit_line eq $copy_line} {
        incr equal
      } else {
        fail "$name line $number: changed, kit '$kit_line', copy '$copy_line'"
      }
      continue
    }
    set kit_words [tokens $kit_line]
    set copy_words [tokens $copy_line]
    if {[llength $kit_words] != [llength $copy_words]} {
      fail "$name line $number: changed in form, kit '$kit_line', copy '$copy_line'"
      continue
    }
    foreach kit_word $kit_words copy_word $copy_words index [lsearch -all $kit_words *] {
      if {$index ni $positions} {
        if {$kit_word ne $copy_word} {
          fail "$name line $number: '$kit_word' became '$copy_word'"
        }
        continue
      }
      set expected [expr {$kit_word * $factor}]
      if {![string is double -strict $copy_word] || abs($copy_word - $expected) > 1e-9 * abs($expected)} {
        fail "$name line $number: $layer capacitance $kit_word became $copy_word, expected [format %.10g $expected]"
      } elseif {$kit_word != 0 && $layer in $::wire_cap_layers} {
        dict incr scaled $layer
      }
    }
  }
  foreach layer $::wire_cap_layers {
    if {![dict exists $scaled $layer]} {
      fail "$name: no capacitance of $layer scaled"
    }
  }
  puts [format "%-26s %5d lines equal, %4d values %s times the kit's (%s)" $name $equal \
    [tcl::mathop::+ 0 {*}[dict values $scaled]] [format %.4g [expr {$::wire_cap_scale * $corner_scale}]] \
    [join [lmap {layer count} $scaled {list $layer $count}] ", "]]
}

# sign-off extracts with the PDK's own copy of the rules, so one scaled copy serves both
set pdk_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {[read_text $platform/rcx_patterns.rules] ne [read_text $pdk_rules]} {
  fail "the platform's extraction rules differ from $pdk_rules"
}

# the LEF copy comes from the router's copy of the kit's LEF, which differs from it only in cut spacing
compare sg13g2_tech.lef $::env(TECH_LEF) $copies/sg13g2_tech.lef lef_values
compare rcx_patterns.rules $platform/rcx_patterns.rules $copies/rcx_patterns.rules rules_values
compare setRC.tcl $platform/setRC.tcl $copies/setRC.tcl rc_values

# the sign-off corners' copies, every wire's capacitance also scaled by the corner's factor
source flow/common/spef.tcl
dict for {corner corner_scale} $corner_capacitance {
  compare rcx_patterns_$corner.rules $platform/rcx_patterns.rules $copies/rcx_patterns_$corner.rules rules_values $corner_scale
}

# withdrawn cells in the kit's views and in the flow's don't-use list
source flow/common/dont_use.tcl
set views {}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  lappend views $platform/lib/sg13g2_stdcell_$corner.lib $kit_cells/lib/sg13g2_stdcell_$corner.lib
}
lappend views $platform/lef/sg13g2_stdcell.lef $kit_cells/lef/sg13g2_stdcell.lef
foreach view $views {
  set text [read_text $view]
  set found {}
  foreach cell $withdrawn_cells {
    if {[string match *.lib $view]} {
      set pattern "\\ycell\\s*\\(\\s*\"?$cell\"?\\s*\\)"
    } else {
      set pattern "(?n)^MACRO\\s+$cell\\s*$"
    }
    if {[regexp $pattern $text]} {
      lappend found $cell
    } else {
      fail "withdrawn cell $cell is not in $view"
    }
  }
  puts [format "%d of %d withdrawn cells in %s" [llength $found] [llength $withdrawn_cells] $view]
}
foreach cell $withdrawn_cells {
  if {$cell ni $dont_use_cells} {
    fail "withdrawn cell $cell is not in the flow's don't-use list"
  }
}

if {[llength $failures]} {
  puts "kit update check failed:"
  foreach message [lrange $failures 0 19] {
    puts "  $message"
  }
  if {[llength $failures] > 20} {
    puts "  and [expr {[llength $failures] - 20}] more"
  }
  exit 1
}
puts "kit update check passed"
