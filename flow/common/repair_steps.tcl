# A routed stage with its extracted parasitics, scaled to the sign-off corners by extract.tcl. The
# parasitics go in first, because the port budgets count from the register nearest the mean clock arrival,
# and without them another register is picked: in run r39 that moved dec_ready's budget by 0.35 ns, and
# the ECO found no miss where sign-off found -0.058 ns.
proc read_routed {stage} {
  read_design_db $::build/$stage.odb
  read_spef -corner slow $::build/${stage}_slow.spef
  read_spef -corner fast $::build/${stage}_fast.spef
  set ::clock_tree_built 1
  read_flow_constraints
}

# Nets whose extracted network does not reach every load from the driver. OpenRCX's wire ordering can
# leave part of a routed net in a piece of its own although the router, LVS and sign-off's routing check
# find it connected (run r39: 84 of the 123 pins of engine_stm_res_valid[0] at the top), and timing then
# misses those loads. Such a net is routed again with the round's other changes.
proc nets_in_pieces {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] \n]
  set start [lsearch -glob $lines "Found * partially unannotated drivers."]
  if {$start < 0} {
    error "report_parasitic_annotation printed no count of partially annotated drivers"
  }
  set nets {}
  foreach line [lrange $lines [expr {$start + 1}] end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "partially annotated driver or load $name is no pin of the design"
    }
    set net [sta::sta_to_db_net [$pin net]]
    dict set nets [$net getName] $net
  }
  return $nets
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

# SRAM outputs near their capacitance limit get a buffer beside the pin. repair_design leaves them, since
# its rebuffering fails under the incremental global route (RSZ-0075), and the long-wire buffers of the
# first round can stand hundreds of microns from the macro. The read-data pins allow 64 fF at the slow
# corner; the check is at three quarters of that, because the reroute and the hold repair after it add
# load (r23 left A_DOUT[27] of the finger table at 67.5 fF).
proc buffer_macro_outputs {report} {
  set block [ord::get_db_block]
  set macro_load 48e-15
  set macro_buffer [lindex [get_lib_cells sg13g2_buf_4] 0]
  set macro_buffers 0
  set microns [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACROS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[sta::Net_capacitance [get_nets -of_objects $pin] [sta::find_scene slow] max] <= $macro_load} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $macro_buffer \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name macro_output_buffer$macro_buffers -net_name macro_output$macro_buffers
      incr macro_buffers
    }
  }
  puts $report "macro output buffers $macro_buffers"
}

# Drivers on failing setup paths with a slow output edge get a buffer beside them, the rebuffering that setup
# repair cannot do on a routed database: a buf_8 above 150 fF, else a buf_4. The engines' partial-sum
# outputs are among them (r22: prt_valid of engine 1 at 372 fF and a 1.18 ns edge). Paths from scan_en
# and test_mode are left out, since the flow leaves them free and sign-off holds them constant. Those from
# the reset ports stay in: the test-mode reset bypass missed its bound by 0.65 ns in run r30 behind a
# buf_2 driving 309 fF.
proc buffer_slow_edges {report {prefix heavy_load}} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set slow_edge 0.4
  set heavy_load 150e-15
  set heavy_buffer [lindex [get_lib_cells sg13g2_buf_8] 0]
  set light_buffer [lindex [get_lib_cells sg13g2_buf_4] 0]
  set heavy {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set startpoint [get_property $path_end startpoint]
    if {[$startpoint is_top_level_port] && [get_full_name $startpoint] in {scan_en test_mode}} {
      continue
    }
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $slow_edge} {
        continue
      }
      set net [get_nets -of_objects $pin]
      dict set heavy [get_full_name $pin] [list $net [sta::Net_capacitance $net [sta::find_scene slow] max]]
    }
  }
  set heavy_buffers 0
  dict for {name entry} $heavy {
    lassign $entry net load
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    insert_buffer -net $net -buffer_cell [expr {$load > $heavy_load ? $heavy_buffer : $light_buffer}] \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name ${prefix}_buffer$heavy_buffers -net_name $prefix$heavy_buffers
    incr heavy_buffers
  }
  puts $report "slow-edge buffers $heavy_buffers"
}
