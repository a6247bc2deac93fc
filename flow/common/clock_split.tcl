# Clock nets over the fanout limit, or with a slow edge at a sink, get a buffer beside each group of their
# loads. The tree builder left three gated roots of the top driving 16, and the APB handshake registers,
# spread along the hub, at the ends of long leaf wires; 0.18 ns at the slow corner is about 0.11 ns at the
# typical one (run r34: 0.245 and 0.152 ns on one pin). The slews need a timing graph with parasitics;
# without one only the fanout counts. A net with a slow edge is split into at least two groups along its
# longer side: as one group its buffer stood at the loads' centre beside the driver and shortened no wire
# (run r34, 870 um of leaf wire under one sg13g2_buf_8). The SRAMs' clock pins count too: r34's finger
# table (A_CLK, 0.232 ns at the slow corner before the repair) was left at 150.1 ps at the typical one.
proc split_clock_nets {clock_buffer {max_sink_slew 0.18}} {
  set max_clock_fanout 8
  set block [ord::get_db_block]
  set sink_slew {}
  # the clock pins of flip-flops and clock gates, and those of the SRAMs (A_CLK) and hardened blocks
  foreach pin [concat [get_pins -hierarchical */CLK] [all_registers -clock_pins]] {
    set net [get_full_name [get_nets -of_objects $pin]]
    set slew [get_property $pin slew_max]
    if {![dict exists $sink_slew $net] || [dict get $sink_slew $net] < $slew} {
      dict set sink_slew $net $slew
    }
  }
  set split_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set slew [expr {[dict exists $sink_slew [$net getName]] ? [dict get $sink_slew [$net getName]] : 0.0}]
    if {[llength $loads] > $max_clock_fanout || ($slew > $max_sink_slew && [llength $loads] > 1)} {
      lappend split_nets [list $net $loads]
    }
  }
  set clock_buffers 0
  foreach entry $split_nets {
    lassign $entry net loads
    set groups [expr {([llength $loads] + $max_clock_fanout - 1) / $max_clock_fanout}]
    if {$groups < 2 && [dict exists $sink_slew [$net getName]] && [dict get $sink_slew [$net getName]] > $max_sink_slew} {
      set groups 2
    }
    set xs [lmap iterm $loads {lindex [load_place $iterm] 0}]
    set ys [lmap iterm $loads {lindex [load_place $iterm] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [load_place $iterm] $axis]}]]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lmap item [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $item 0}]
      set name [$net getName]_split$group
      set buffer [odb::dbInst_create $block $clock_buffer buf_$name]
      set leaf [odb::dbNet_create $block $name]
      $leaf setSigType CLOCK
      set x 0
      set y 0
      foreach iterm $members {
        lassign [load_place $iterm] px py
        incr x $px
        incr y $py
        $iterm disconnect
        $iterm connect $leaf
      }
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      incr clock_buffers
    }
  }
  return [list [llength $split_nets] $clock_buffers]
}

# a cell's centre, or for a macro its pin's, since a macro's centre lies hundreds of microns from its pins
proc load_place {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
