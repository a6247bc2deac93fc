# One repair round of the kit-update ECO on a database whose parasitics were extracted under the update.
# The engine buses and the SRAM outputs carry the added wire capacitance first: slow edges on failing
# paths get a buffer beside their driver, registers that still capture failing paths a later clock where
# their hold and launch allow it, then sizing and pin swaps, then hold with the cells that remain.
# The repair reads the same extraction as sign-off, so the margins cover only the rerouted nets. The
# fill is taken out first; the cells that differ from the states before (cell_states) are legalized and
# their nets routed again as stage.
set eco_setup_margin 0.03
set eco_hold_margin 0.03

# Port skew: sign-off bounds the clock arrival at every register on a port path to 0.5 ns from the mean
# arrival of its clock, at the slow corner, midway between early and late. Under the update the added wire
# capacitance lengthens some branches more than the mean: in run r35 the RAKE input word gate's registers
# reached 0.47 to 0.5015 ns after the mean. A port-path register later than the guard below moves its
# branch up the tree by one driver: the clock pin of its nearest clock gate, or its own clock pin where no
# gate clocks it, takes its clock from the input of the buffer that drove it, which gains that buffer's
# delay (0.13 to 0.18 ns at the slow corner). The driver must be a plain buffer and its input net must stay
# within the fanout limit of 8. A gate moves with all its registers, so the branch stays balanced inside.
# A buffer left without a load is removed with its net, because the router stops on a net of one pin
# (DRT-0222 in run r43, where all four gates on clknet_leaf_9_clk moved up).
set port_skew_guard 0.45

# the clock pins (STA pins) of the registers captured from a data input or launching to an output through
# logic alone
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [$pin instance]
    if {$inst ne "NULL" && $inst ne [sta::top_instance]} {
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects $inst] {
        if {[[[sta::sta_to_db_pin $clock_pin] getMTerm] getName] eq "CLK"} {
          dict set registers [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $registers]
}

# {db instance, clock, ns after that clock's mean arrival} for each port-path register past the guard
proc late_port_registers {} {
  set means {}
  set late {}
  foreach pin [port_register_clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      if {![dict exists $corners slow]} {
        continue
      }
      if {![dict exists $means $clock]} {
        dict set means $clock [mean_clock_arrival $clock slow]
      }
      set offset [expr {[sta::time_sta_ui [dict get $corners slow]] - [dict get $means $clock]}]
      if {$offset > $::port_skew_guard} {
        lappend late [list $inst $clock $offset]
      }
    }
  }
  return $late
}

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_[0-9]+$} [[$inst getMaster] getName]]
}

# the clock pin that moves for a late register: its nearest clock gate's, else its own
proc branch_clock_pin {register} {
  set pin [$register findITerm CLK]
  set net [$pin getNet]
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      return $pin
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return [$inst findITerm CLK]
    }
    if {![is_clock_buffer $inst]} {
      return $pin
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock path of [$register getName] longer than 256 cells"
}

proc pull_late_port_registers {report} {
  set pins {}
  set lates {}
  foreach entry [late_port_registers] {
    lassign $entry register clock offset
    set pin [branch_clock_pin $register]
    set key "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    dict set pins $key $pin
    dict lappend lates $key [list [$register getName] [format %.4f $offset]]
  }
  set moved 0
  set removed {}
  dict for {key pin} $pins {
    set late [lsort -real -decreasing -index 1 [dict get $lates $key]]
    set line "$key ([llength $late] late port-path registers, the latest [join [lindex $late 0] { at }] ns)"
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      puts $report "$line not moved: not driven by a buffer"
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set sinks [llength [lmap iterm [$upper getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$sinks >= 8} {
      puts $report "$line not moved: [$upper getName] has $sinks sinks"
      continue
    }
    set lower [$driver getNet]
    $pin disconnect
    $pin connect $upper
    puts $report "$line moved from [$lower getName] to [$upper getName]"
    incr moved

    if {[llength [$lower getITerms]] == 1 && [llength [$lower getBTerms]] == 0} {
      puts $report "[[$driver getInst] getName] removed with [$lower getName], which has no load left"
      lappend removed [$lower getName]
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $lower
    }
  }
  puts $report "clock pins moved up one driver for port skew $moved"
  return $removed
}

# Slow edges on failing setup paths. A buffer or inverter with 8 loads or fewer is sized up. Otherwise
# the loads with slack to spare move behind buffers beside the driver, in groups of at most 8 that lie
# together, and the critical loads stay on the driver. One buffer for a net of more than 8 loads is split
# for fanout by repair_design with sg13g2_buf_2, and in run r36 each round stacked another such pair on
# one combiner net.
set spare_slack 0.3
set group_size 8

proc sized_up {master} {
  if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] && $size < 8} {
    return sg13g2_${kind}_8
  }
  return ""
}

# a stronger cell of the same function, as sizing would pick it
proc has_larger_drive {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> function size]} {
    return 0
  }
  foreach cell [get_lib_cells ${function}_*] {
    if {[regexp "^${function}_(\\d+)\$" [get_name $cell] -> other] && $other > $size} {
      return 1
    }
  }
  return 0
}

# loads {pin x y} split in two along the wider spread until no group holds more than group_size
proc load_groups {loads} {
  if {[llength $loads] <= $::group_size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}

proc isolate_slow_loads {report prefix} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set slow_edge 0.4
  set heavy_load 150e-15
  set slow {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set startpoint [get_property $path_end startpoint]
    if {[$startpoint is_top_level_port] && [get_full_name $startpoint] in {scan_en test_mode}} {
      continue
    }
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $slow_edge} {
        dict set slow [get_full_name $pin] $pin
      }
    }
  }

  set resized 0
  set buffers 0
  dict for {name driver} $slow {
    set net [get_nets -of_objects $driver]
    set load_cap [sta::Net_capacitance $net [sta::find_scene slow] max]
    set critical {}
    set spare {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set entry [list $pin $x $y]
      if {[get_property $pin slack_max] >= $::spare_slack} {
        lappend spare $entry
      } else {
        lappend critical $entry
      }
    }
    set loads [expr {[llength $critical] + [llength $spare]}]
    set ports [llength [get_ports -quiet -of_objects $net]]
    if {[$driver is_top_level_port]} {
      set box [[[ord::get_db_block] findBTerm [get_full_name $driver]] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inst NULL
    } else {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      set inst [[sta::sta_to_db_pin $driver] getInst]
    }
    set location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]

    # a buffer or inverter driving 8 loads or fewer is sized up
    set master [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]
    set larger [expr {$master eq "" ? "" : [sized_up $master]}]
    if {$larger ne "" && $loads + $ports <= $::group_size} {
      puts $report "$name: $master sized up to $larger"
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr resized
      continue
    }

    # the spare loads move behind buffers, or every load where all are critical and too many
    if {[llength $spare] > 0} {
      set moved $spare
    } elseif {$loads + $ports > $::group_size} {
      set moved $critical
    } else {
      set moved {}
    }
    # A buffer in series with a few critical loads on a light net only adds its own delay, and each
    # round stacked one more (run r43's ECO retried: three on one nand3 output, 0.7 ns), so such a
    # net, and one that a buffer already drives, is left to the sizing repair. A gate that has no
    # stronger size still gets one buffer above 50 fF, where a buf_8 beside an o21ai_1 gains 0.2 ns at
    # the slow corner (run r44's ECO left one at 107 fF and 1.27 ns, the worst path's largest delay).
    set unsized_load 50e-15
    set sizable [expr {$master eq "" || [has_larger_drive $master]}]
    if {[llength $moved] == 0 && ([regexp {^sg13g2_(buf|inv)_} $master]
        || ($load_cap <= $heavy_load && ($sizable || $load_cap <= $unsized_load)))} {
      puts $report "$name: $loads critical loads ([format %.1f [expr {$load_cap * 1e15}]] fF) left to sizing"
      continue
    }
    if {[llength $moved] == 0} {
      insert_buffer -net $net -buffer_cell [lindex [get_lib_cells sg13g2_buf_8] 0] \
        -location $location -buffer_name ${prefix}_buffer$buffers -net_name $prefix$buffers
      puts $report "$name: buffer for all $loads loads ([format %.1f [expr {$load_cap * 1e15}]] fF)"
      incr buffers
      continue
    }
    foreach group [load_groups $moved] {
      set share [expr {$load_cap * [llength $group] / $loads}]
      set cell [expr {$share > $heavy_load ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
      insert_buffer -load_pins [lmap entry $group {lindex $entry 0}] -buffer_cell [lindex [get_lib_cells $cell] 0] \
        -location $location -buffer_name ${prefix}_buffer$buffers -net_name $prefix$buffers
      incr buffers
    }
    puts $report "$name: [llength $moved] of $loads loads behind [llength [load_groups $moved]] buffers\
      ([format %.1f [expr {$load_cap * 1e15}]] fF), [llength $critical] critical"
  }
  puts $report "slow edges: drivers sized up $resized, load buffers $buffers"
}

proc eco_round {report before buffer_prefix stage} {
  set pieces [nets_in_pieces]
  puts $report "nets in pieces after extraction [dict size $pieces]"
  foreach name [pull_late_port_registers $report] {
    dict unset pieces $name
  }
  remove_fillers
  global_route -start_incremental

  lassign [split_clock_nets [[ord::get_db] findMaster $::cts_root_buffer]] split_count clock_buffers
  puts $report "clock nets split $split_count, clock buffers $clock_buffers"

  buffer_macro_outputs $report
  isolate_slow_loads $report $buffer_prefix
  repair_design -slew_margin $::slew_margin
  skew_failing_leaves $report
  repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 -sequence "sizeup,swap"
  repair_timing -hold -hold_margin $::eco_hold_margin
  puts $report [slack_line "repaired, new nets without wire"]

  legalize_changed $before
  set touched [dict merge [changed_nets $before] $pieces]
  puts $report "nets rerouted [dict size $touched]"
  reroute_nets $touched $stage
}
