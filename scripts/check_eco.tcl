# Instances are compared by name. A logic instance is every one whose master does something in the
# netlist: standard cells of class CORE (tie cells, the clock tree and repair buffers among them) and
# macros. It is added or removed when its name is in one database only, resized when its master differs,
# and moved when its place or orientation differs, counted once, as resized if both. The changed share
# is their sum over the logic instances of the start. Physical-only cells are fill and decap (class CORE
# SPACER), antenna diodes, taps and end caps. They are counted apart and not in the share, because an
# ECO takes out the fill around every cell that it adds or moves and fills the gaps again.
source eco/kit_update.tcl
set changed_limit_percent 10.0
set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc finish {} {
  if {[llength $::failures]} {
    puts "ECO check failed:"
    foreach message [lrange $::failures 0 29] {
      puts "  $message"
    }
    if {[llength $::failures] > 30} {
      puts "  and [expr {[llength $::failures] - 30}] more"
    }
    exit 1
  }
  puts "ECO check passed"
  exit 0
}

foreach name {START_DB FINAL_DB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "no database $name ([expr {[info exists ::env($name)] ? $::env($name) : "not set"}])"
  }
}
if {[llength $failures]} {
  finish
}

proc load {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [[$db getChip] getBlock]
}

proc group {master} {
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE"} {
    return logic
  }
  if {$type eq "CORE_SPACER"} {
    return fill
  }
  if {$type in {CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
    return diode_tap
  }
  error "[$master getName] is of class $type, which the check does not sort"
}

# name, group, master, place and orientation of every instance
proc instances {block} {
  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set result [$inst getName] [list [group $master] [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc outline {block} {
  set rows [lmap row [$block getRows] {
    list [$row getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing] [[$row getSite] getName]
  }]
  return [list die [box [$block getDieArea]] core [box [$block getCoreArea]] rows [lsort $rows]]
}

proc macros {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }
  return $result
}

proc pins {block} {
  set result {}
  foreach bterm [$block getBTerms] {
    set shapes [lmap bpin [$bterm getBPins] {
      list [$bpin getPlacementStatus] [lsort [lmap shape [$bpin getBoxes] {
        list [[$shape getTechLayer] getName] {*}[box $shape]
      }]]
    }]
    dict set result [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
  }
  return $result
}

proc compare {what start final} {
  set differ 0
  foreach name [lsort [dict keys $start]] {
    if {![dict exists $final $name]} {
      fail "$what $name removed"
      incr differ
    } elseif {[dict get $start $name] ne [dict get $final $name]} {
      fail "$what $name changed: [dict get $start $name] became [dict get $final $name]"
      incr differ
    }
  }
  foreach name [lsort [dict keys $final]] {
    if {![dict exists $start $name]} {
      fail "$what $name added"
      incr differ
    }
  }
  return $differ
}

set start_block [load $::env(START_DB)]
set final_block [load $::env(FINAL_DB)]
if {[$start_block getName] ne [$final_block getName]} {
  fail "the start is [$start_block getName] and the ECO's database [$final_block getName]"
  finish
}
set start_instances [instances $start_block]
set final_instances [instances $final_block]

# instance changes by group
foreach group {logic fill diode_tap} {
  foreach figure {start final added removed resized moved} {
    dict set counts $group $figure 0
  }
}
dict for {name state} $start_instances {
  lassign $state group master place orient
  dict update counts $group figures {
    dict incr figures start
    if {![dict exists $final_instances $name]} {
      dict incr figures removed
    } elseif {[lindex [dict get $final_instances $name] 1] ne $master} {
      dict incr figures resized
    } elseif {[lrange [dict get $final_instances $name] 2 3] ne [list $place $orient]} {
      dict incr figures moved
    }
  }
}
dict for {name state} $final_instances {
  set group [lindex $state 0]
  dict update counts $group figures {
    dict incr figures final
    if {![dict exists $start_instances $name]} {
      dict incr figures added
    }
  }
}
set logic [dict get $counts logic]
set changed [expr {[dict get $logic added] + [dict get $logic removed] + [dict get $logic resized] + [dict get $logic moved]}]
set changed_percent [expr {100.0 * $changed / max(1, [dict get $logic start])}]
if {$changed_percent > $changed_limit_percent} {
  fail [format "%.2f%% of the logic instances changed, limit %.0f%%" $changed_percent $changed_limit_percent]
}

# withdrawn cells, clock tree included
set banned_start {}
set banned_final {}
foreach cell $withdrawn_cells {
  dict set banned_start $cell 0
  dict set banned_final $cell 0
}
dict for {name state} $start_instances {
  if {[lindex $state 1] in $withdrawn_cells} {
    dict incr banned_start [lindex $state 1]
  }
}
dict for {name state} $final_instances {
  if {[lindex $state 1] in $withdrawn_cells} {
    dict incr banned_final [lindex $state 1]
    fail "instance $name is of the withdrawn cell [lindex $state 1]"
  }
}

set outline_differ [compare outline [outline $start_block] [outline $final_block]]
set macros_differ [compare macro [macros $start_block] [macros $final_block]]
set start_pins [pins $start_block]
set pins_differ [compare pin $start_pins [pins $final_block]]

# figures
puts [format "%-24s %10s %10s %10s" figure start final limit]
proc row {figure start final {limit ""}} {
  puts [format "%-24s %10s %10s %10s" $figure $start $final $limit]
}
row banned_instances [tcl::mathop::+ {*}[dict values $banned_start]] [tcl::mathop::+ {*}[dict values $banned_final]] 0
foreach cell $withdrawn_cells {
  row "  $cell" [dict get $banned_start $cell] [dict get $banned_final $cell]
}
row instances [dict get $logic start] [dict get $logic final]
foreach figure {added removed resized moved} {
  row $figure "" [dict get $logic $figure]
}
row changed "" $changed
row changed_percent "" [format %.3f $changed_percent] [format %.0f $changed_limit_percent]
foreach group {fill diode_tap} {
  set figures [dict get $counts $group]
  row "physical_$group" [dict get $figures start] [dict get $figures final]
  foreach figure {added removed resized moved} {
    row "  $figure" "" [dict get $figures $figure]
  }
}
row outline_differences "" $outline_differ 0
row macros [dict size [macros $start_block]] [dict size [macros $final_block]]
row macros_differing "" $macros_differ 0
row pins [dict size $start_pins] [llength [$final_block getBTerms]]
row pins_differing "" $pins_differ 0
finish
