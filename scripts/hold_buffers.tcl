# Hold buffers of a database by what they feed: a scan input, an SRAM or hardened-block input, or logic.
# A buffer that feeds another hold buffer counts with the loads at the end of its chain.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set pattern {hold[0-9]*}

proc ends {inst depth} {
  if {$depth > 64} {
    error "hold buffer chain at [$inst getName] longer than 64"
  }
  set found {}
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return $found
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match $::pattern [$load getName]]} {
      lappend found {*}[ends $load [expr {$depth + 1}]]
    } elseif {[[$load getMaster] isBlock]} {
      lappend found macro
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found scan
    } else {
      lappend found logic
    }
  }
  return $found
}

set counts {scan 0 macro 0 logic 0 port 0 mixed 0}
set total 0
foreach inst [$block getInsts] {
  if {![string match $pattern [$inst getName]] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  incr total
  set classes [lsort -unique [ends $inst 0]]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  dict incr counts $class
}
puts "hold buffers $total"
dict for {class count} $counts {
  puts [format "  %-6s %6d" $class $count]
}
if {$total == 0} {
  puts "no instance named $pattern"
}
