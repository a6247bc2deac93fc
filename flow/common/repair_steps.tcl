# a routed stage with its extracted parasitics, scaled to the sign-off corners by extract.tcl
proc read_routed {stage} {
  read_design_db $::build/$stage.odb
  set ::clock_tree_built 1
  read_flow_constraints
  read_spef -corner slow $::build/${stage}_slow.spef
  read_spef -corner fast $::build/${stage}_fast.spef
}

proc slack_line {stage} {
  return [format "%s: setup %.3f ns (total %.3f), hold %.3f ns slow, %.3f ns fast" $stage \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] min]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
}

# cell places, masters and nets before a repair, to find what it changed; a pin swap keeps the cell
# and its master and changes only its nets
proc cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# Cells whose master the repair kept are locked while the new and resized ones are legalised, because a
# cell moved by even a site loses the wires of all its nets, and the reroute then becomes a full one.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Routes of every net on a cell that is new, moved or resized are removed, so that the router connects
# them again, and on a cell that kept its place and master, those of the nets that changed pins; the
# other nets keep their wires.
proc changed_nets {before} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    set kept [expr {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange $state 0 1]}]
    if {$kept && [dict get $before $name] eq $state} {
      continue
    }
    set previous [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 2] : {}}]
    foreach iterm [$inst getITerms] old $previous {
      set net [$iterm getNet]
      set current [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$kept && $old eq $current} {
        continue
      }
      # a pin that left a net also leaves a stub of that net's wire behind
      foreach changed [list $net [expr {$old eq "" ? "NULL" : [$block findNet $old]}]] {
        if {$changed ne "NULL" && [$changed getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$changed getName] $changed
        }
      }
    }
  }
  return $touched
}

# reroute of the given nets inside the incremental global route, then antenna rounds, since rerouted nets
# can break the antenna rules again
proc reroute_nets {touched stage} {
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::build/${stage}_drc.rpt -verbose 1
  filler_placement $::fill_cells
  global_connect

  set rounds 0
  while {[check_antennas -report_file $::build/${stage}_antennas.rpt] && $rounds < 3} {
    remove_fillers
    repair_antennas $::antenna_diode -iterations 1
    filler_placement $::fill_cells
    global_connect
    detailed_route -output_drc $::build/${stage}_drc.rpt -verbose 1
    incr rounds
  }
  check_placement -verbose
  if {![design_is_routed -verbose]} {
    error "unrouted nets remain after the repair"
  }
}
