# Useful skew at clock leaves, on extracted wires. On a leaf net whose sinks are all registers off the port
# paths, the registers that capture failing paths and launch with skew_launch_slack to spare move behind
# buffers: one for every skew_buffer_delay of their worst miss, and as many as their hold slack at D and
# RESET_B allows at each corner above skew_hold_floor. A buffer beside its loads takes about 0.1 ns at the
# slow corner and 0.055 ns at the fast one. In run r45 the stage-2 sum registers of engine 2's partial sums
# missed by up to 0.47 ns with more than 0.9 ns to spare after them and 0.2 to 0.4 ns of hold at fast, and
# sizing 47 cells on their paths gained nothing.
set skew_buffer_delay {slow 0.1 fast 0.055}
set skew_margin 0.05
set skew_launch_slack 0.5
set skew_hold_floor 0.02

# A register whose fast-corner hold at a pin is below hold_debt_below, and whose worst hold path into that
# pin enters through a pin with more than hold_debt_room of setup slack, may go skew_hold_debt below zero:
# the hold repair that follows can delay that path alone. On a copy of run r45's second ECO round, the
# sum register behind five skew buffers (0.074 ns of hold at fast, its hold path from the next entry of
# the sum array) took two more buffers this way, and the round ended at -0.012 ns against -0.134 ns.
set skew_hold_debt 0.15
set hold_debt_below 0.2
set hold_debt_room 1.0

# the worst slack at a pin in one scene, or 1e9 where no path ends there
proc scene_slack {pin delay scene} {
  set ends [find_timing_paths -to $pin -path_delay $delay -scene $scene]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# antenna diodes and the tree's dummy loads (clkload*), which stay where they are
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# the instance names of the registers captured from a data input or launching to an output through logic
proc port_path_registers {} {
  set data_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in {clk pclk scan_en test_mode} ? [continue] : $port}
  }]
  set registers {}
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne [sta::top_instance]} {
      dict set registers [get_full_name $inst] 1
    }
  }
  return $registers
}

# the largest setup slack at an input pin of the worst fast-corner hold path into a pin, the pin left out
proc hold_path_room {pin} {
  set ends [find_timing_paths -to $pin -path_delay min -scene fast]
  if {[llength $ends] == 0} {
    return 0
  }
  set inputs {}
  foreach point [get_property [lindex $ends 0] points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin direction] eq "input" && [get_full_name $point_pin] ne [get_full_name $pin]} {
      lappend inputs $point_pin
    }
  }
  set room 0
  foreach input $inputs {
    set slack [get_property $input slack_max]
    if {$slack ne "" && $slack < 1e9} {
      set room [expr {max($room, $slack)}]
    }
  }
  return $room
}

# {setup at slow, {slow hold, fast hold}} of a register at D and RESET_B. The scan data and enable pins are
# left out: their hold misses go to the hold repair that follows, at no cost in the functional mode.
proc register_slacks {register} {
  set setup 1e9
  set hold {slow 1e9 fast 1e9}
  foreach input [lmap pin {D RESET_B} {sta::find_pin $register/$pin}] {
    if {$input eq "NULL"} {
      continue
    }
    set setup [expr {min($setup, [scene_slack $input max slow])}]
    foreach scene {slow fast} {
      set slack [scene_slack $input min $scene]
      if {$scene eq "fast" && $slack < $::hold_debt_below && [hold_path_room $input] > $::hold_debt_room} {
        set slack [expr {$slack + $::skew_hold_debt}]
      }
      dict set hold $scene [expr {min([dict get $hold $scene], $slack)}]
    }
  }
  return [list $setup $hold]
}

proc skew_failing_leaves {report} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set port_registers [port_path_registers]
  set leaves {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path_end endpoint]
    if {[$endpoint is_top_level_port]} {
      continue
    }
    set clock_pin [sta::find_pin [get_full_name [$endpoint instance]]/CLK]
    if {$clock_pin ne "NULL"} {
      set net [[sta::sta_to_db_pin $clock_pin] getNet]
      dict set leaves [$net getName] $net
    }
  }

  set skew_buffers 0
  dict for {name net} $leaves {
    set sinks {}
    set worst_setup 1e9
    set worst_hold {slow 1e9 fast 1e9}
    set worst_launch 1e9
    set unusable ""
    foreach iterm [$net getITerms] {
      set register [[$iterm getInst] getName]
      if {![$iterm isInputSignal] || [drives_nothing [$iterm getInst]]} {
        continue
      }
      set output [sta::find_pin $register/Q]
      if {[[$iterm getMTerm] getName] ne "CLK" || $output eq "NULL"} {
        set unusable "$register is no register"
        break
      }
      if {[dict exists $port_registers $register]} {
        set unusable "$register is on a port path"
        break
      }
      lassign [register_slacks $register] setup hold
      if {$setup >= 0} {
        continue
      }
      lappend sinks [sta::find_pin $register/CLK]
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_launch [expr {min($worst_launch, [get_property $output slack_max])}]
      foreach scene {slow fast} {
        dict set worst_hold $scene [expr {min([dict get $worst_hold $scene], [dict get $hold $scene])}]
      }
    }
    if {$unusable eq "" && $worst_launch < $::skew_launch_slack} {
      set unusable [format "launch slack %.3f" $worst_launch]
    }
    if {$unusable ne "" || [llength $sinks] == 0} {
      puts $report "no skew: $name, $unusable"
      continue
    }

    set slow_delay [dict get $::skew_buffer_delay slow]
    set stages [expr {int(ceil((-$worst_setup + $::skew_margin) / $slow_delay))}]
    set stages [expr {min($stages, int(floor(($worst_launch - $::skew_margin) / $slow_delay)))}]
    foreach scene {slow fast} {
      set room [expr {[dict get $worst_hold $scene] - $::skew_hold_floor}]
      set stages [expr {min($stages, int(floor($room / [dict get $::skew_buffer_delay $scene])))}]
    }
    set stages [expr {max($stages, 0)}]
    puts $report [format "skew: %s, %d registers, capture %.3f, launch %.3f, hold %.3f slow %.3f fast, %d buffers" \
      $name [llength $sinks] $worst_setup $worst_launch [dict get $worst_hold slow] [dict get $worst_hold fast] $stages]

    # insert_buffer appends a number to the names that it is given, so each new buffer is found from its loads
    set loads $sinks
    for {set stage 0} {$stage < $stages} {incr stage} {
      lassign [[sta::sta_to_db_pin [lindex $loads 0]] getAvgXY] found x y
      insert_buffer -load_pins $loads -buffer_cell [lindex [get_lib_cells $::cts_root_buffer] 0] \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name leaf_skew_buffer$skew_buffers -net_name leaf_skew$skew_buffers
      incr skew_buffers
      set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
      set loads [list [sta::find_pin [$buffer getName]/A]]
    }
  }
  puts $report "leaf skew buffers $skew_buffers"
}
