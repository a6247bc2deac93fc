source flow/common/setup.tcl
source flow/common/repair_steps.tcl
source flow/common/clock_split.tcl

# Parasitics extracted in a session of their own, because extraction rewrites the router's wires, which
# the router then cannot read (DRT-1010). Repair works on them for the nets that it does not touch.
read_routed 6_route
set report [open $build/6_repair1.rpt w]
puts $report [slack_line "routed"]
set pieces [nets_in_pieces]
puts $report "nets in pieces after extraction [dict size $pieces]"

set block [ord::get_db_block]
set before [cell_states]

remove_fillers
global_route -start_incremental

lassign [split_clock_nets [[ord::get_db] findMaster $cts_root_buffer]] split_count clock_buffers
puts $report "clock nets split $split_count, clock buffers $clock_buffers"

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,clone"

# Useful skew at the clock gates, for what sizing left. A gate whose registers still capture late paths, and
# launch paths with more slack than they lack, gets a chain of buffers ahead of its clock pin worth the
# lack and a margin. The scheduler's code-state wrap is such a case: its logic is longer than the period,
# and what it feeds has more than 3 ns to spare.
set skew_margin 0.1
set skew_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set skew_buffer_delay 0.1
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[gated_sinks [$output getNet]]
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}
proc worst_pin_slack {insts names} {
  set worst 1e9
  foreach inst $insts {
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [sta::find_pin [$inst getName]/$name] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
# The port-skew limit holds registers on port paths near the mean clock arrival, so their gates get no skew.
set port_registers {}
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in {clk pclk scan_en test_mode} ? [continue] : $port}}]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set inst [$pin instance]
  if {$inst ne "NULL" && $inst ne [sta::top_instance]} {
    dict set port_registers [sta::sta_to_db_inst $inst] 1
  }
}
set skew_buffers 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set registers [gated_sinks [[$gate findITerm GCLK] getNet]]
  set capture [worst_pin_slack $registers {D}]
  set launch [worst_pin_slack $registers {Q}]
  if {$capture >= 0 || $launch < $skew_margin - $capture} {
    continue
  }
  set on_port [lmap register $registers {expr {[dict exists $port_registers $register] ? $register : [continue]}}]
  if {[llength $on_port]} {
    puts $report "no skew: [$gate getName] clocks [llength $on_port] port-path registers"
    continue
  }
  set stages [expr {int(ceil((-$capture + $skew_margin) / $skew_buffer_delay))}]
  puts $report [format "skew: %s capture %.3f launch %.3f, %d buffers" [$gate getName] $capture $launch $stages]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$gate getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name [$gate getName]_skew$stage
    set buffer [odb::dbInst_create $block $skew_buffer buf_$name]
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed
    set net $delayed
    incr skew_buffers
  }
  $clock_pin disconnect
  $clock_pin connect $net
}
puts $report "skew buffers $skew_buffers"

# The port budgets count from the register nearest the mean clock arrival, which can be one that the skew
# moved, so the constraints are read again. The parasitics are not: the repair has swapped pins since, and
# a second reading leaves those nets without parasitics.
read_flow_constraints
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "unbuffer,sizeup,swap,buffer,clone"
repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists hold_options] ? $hold_options : {}}]
puts $report [slack_line "repaired, new nets without wire"]

legalize_changed $before
set touched [changed_nets $before]

# The kit's deck wants 5 um between TopMetal2 lines over more than 50 um of parallel run where one is wider
# than 2.5 um (TM2.bR), and the technology LEF gives the router only the 2 um rule. Bands of 5 um beside
# every wide TopMetal2 stripe of the grid are blocked, and nets with a TopMetal2 wire in a band are routed again.
set tech [ord::get_db_tech]
set top_metal2 [$tech findLayer TopMetal2]
set wide [expr {[$tech getDbUnitsPerMicron] * 2.5}]
set band [expr {[$tech getDbUnitsPerMicron] * 5}]
set die [$block getDieArea]
set bands {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $top_metal2 || [$box isVia] || min([$box getDX], [$box getDY]) <= $wide} {
        continue
      }
      set xl [$box xMin]
      set yl [$box yMin]
      set xh [$box xMax]
      set yh [$box yMax]
      if {[$box getDX] > [$box getDY]} {
        lappend bands [list $xl $yh $xh [expr {$yh + $band}]]
        lappend bands [list $xl [expr {$yl - $band}] $xh $yl]
      } else {
        lappend bands [list $xh $yl [expr {$xh + $band}] $yh]
        lappend bands [list [expr {$xl - $band}] $yl $xl $yh]
      }
    }
  }
}
foreach box $bands {
  lassign $box xl yl xh yh
  odb::dbObstruction_create $block $top_metal2 [expr {max($xl, [$die xMin])}] [expr {max($yl, [$die yMin])}] \
    [expr {min($xh, [$die xMax])}] [expr {min($yh, [$die yMax])}]
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set banded 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  $path_iterator begin $wire
  set hit 0
  while {!$hit && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [$path_shape cget -layer] ne $top_metal2} {
        continue
      }
      foreach box $bands {
        lassign $box xl yl xh yh
        if {[$shape xMin] < $xh && [$shape xMax] > $xl && [$shape yMin] < $yh && [$shape yMax] > $yl} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
  }
  if {$hit} {
    dict set touched [$net getName] $net
    incr banded
  }
}
puts $report "TopMetal2 bands [llength $bands], nets in them $banded"
set touched [dict merge $touched $pieces]

puts $report "nets rerouted [dict size $touched]"
reroute_nets $touched 6_repair1
close $report
save_stage 6_repair1
