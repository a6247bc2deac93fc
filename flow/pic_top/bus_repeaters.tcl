# Repeaters on the engine buses, before any repair. Every net between an engine's stream, command or
# partial-sum pin and the top's cells gets sg13g2_buf_8 repeaters at the spacing derived in the
# specification, on a path that runs along the engine's pin edge first and then across to the far end.
# Each engine pin of a net is a branch of its own, so a broadcast net gets one chain per engine.
set repeater_cell sg13g2_buf_8
set repeater_spacing 600.0
set repeater_clearance 15.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# points at every spacing from the engine end along the path, the last one nearest the far end
proc chain_points {engine_point far_point} {
  lassign $engine_point ex ey
  lassign $far_point fx fy
  set vertical [expr {abs($fy - $ey)}]
  set length [expr {$vertical + abs($fx - $ex)}]
  set count [expr {int(floor($length / $::repeater_spacing))}]
  set points {}
  for {set stage 1} {$stage <= $count} {incr stage} {
    set distance [expr {$stage * $::repeater_spacing}]
    if {$distance <= $vertical} {
      set y [expr {$ey + ($fy > $ey ? $distance : -$distance)}]
      lappend points [list $ex $y]
    } else {
      set x [expr {$ex + ($fx > $ex ? 1 : -1) * ($distance - $vertical)}]
      lappend points [list $x $fy]
    }
  }
  return $points
}

# the path leaves the engine a clearance beyond its pin edge, on the side that the pin faces
proc off_edge {inst point} {
  lassign $point x y
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($::dbu)}]
  set right [expr {[$box xMax] / double($::dbu)}]
  if {abs($x - $right) < abs($x - $left)} {
    return [list [expr {$right + $::repeater_clearance}] $y]
  }
  return [list [expr {$left - $::repeater_clearance}] $y]
}

set repeaters {}
set repeated_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $engine_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![regexp {^(stm|cmd|prt)_} $pin]} {
      continue
    }
    set engine_point [off_edge $inst [pin_point $iterm]]
    set engine_pin [sta::find_pin [$inst getName]/$pin]
    set sta_net [get_nets -of_objects $engine_pin]

    if {[$iterm isOutputSignal]} {
      # partial sums and residual: the chain starts at the engine and its last repeater drives every load
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {![llength $loads]} {
        continue
      }
      set points [chain_points $engine_point [centroid [lmap load $loads {pin_point $load}]]]
      set load_pins [lmap load [get_pins -of_objects [get_nets -of_objects $engine_pin]] {
        expr {[sta::sta_to_db_pin $load] in $loads ? $load : [continue]}
      }]
    } else {
      # stream and commands: a chain from the top's driver end to this engine pin alone
      set driver [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
      if {[llength $driver] != 1} {
        continue
      }
      set points [chain_points $engine_point [pin_point [lindex $driver 0]]]
      set load_pins [list $engine_pin]
    }
    if {![llength $points]} {
      continue
    }

    # inserted from the engine end for an output, so that each new repeater drives the one after it
    if {[$iterm isOutputSignal]} {
      set points [lreverse $points]
    }
    set stage 0
    foreach point $points {
      set name rep_[$inst getName]_[string map {[ _ ] {}} $pin]_$stage
      # the command appends a number to both names
      set repeater [get_full_name [insert_buffer -buffer_cell $repeater_cell -net $sta_net -load_pins $load_pins \
        -location $point -buffer_name $name -net_name ${name}_net]]
      lappend repeaters $repeater
      set load_pins [list [sta::find_pin $repeater/A]]
      incr stage
    }
    incr repeated_nets
  }
}
puts "bus repeaters: [llength $repeaters] on $repeated_nets engine pin nets"

# held while placement repair runs, so that buffer removal keeps them; the later stages may size them
foreach name $repeaters {
  set_dont_touch [get_cells $name]
}
