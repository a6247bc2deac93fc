set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The bank clock pins leave the clock net before the tree is built and are hung from an earlier tap after it,
# so that the banks are clocked ahead of the register leaves. The tree builder would balance them with the leaves.
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $bank_master ? $inst : [continue]}}]]
foreach inst $banks {
  foreach pin {A_CLK B_CLK} {
    [$inst findITerm $pin] disconnect
  }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# One buffer at the clock port, so that the level above sees a single small load. It goes in after the
# tree, since the tree builder skips a net that a buffer already drives.
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
insert_buffer -buffer_cell $cts_root_buffer -net [[$port getNet] getName] \
  -location [list [expr {[$port_box xMin] / double($dbu) - 20}] [expr {[$port_box yMin] / double($dbu)}]] \
  -buffer_name clock_port_buffer -net_name clock_root

# Register tree's mean arrival, and the banks' target ahead of it. The clocks are propagated before the
# estimate, because estimate_parasitics leaves the nets of an ideal clock out.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_mean [mean_clock_arrival clk slow]
set fast_mean [mean_clock_arrival clk fast]
set target [expr {$slow_mean - $bank_clock_lead}]
puts [format "register tree: mean arrival %.3f ns slow, %.3f ns fast; bank target %.3f ns slow" \
  $slow_mean $fast_mean $target]

proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $found clk $corner]} {
    return ""
  }
  return [expr {1e9 * [dict get $found clk $corner]}]
}

# candidate taps: nets of the free-running tree, reached through buffers only, with room for one more load
set taps {}
set frontier [list [[[[lindex [[$port getNet] getITerms] 0] getInst] findITerm X] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set driver [$net getFirstOutput]
    set time [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] slow]
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$time ne "" && $loads < 8} {
      lappend taps [list $net $time [$driver getInst]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set out [[[$iterm getInst] findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend next $out
        }
      }
    }
  }
  set frontier $next
}
puts "bank taps: [llength $taps] candidate nets"

# Buffers every cts_buffer_distance along an L from the tap's driver to the point, the last one driving
# net. The cells and inner nets are returned, so that a trial chain can be removed again.
proc hang_chain {name tap_net net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::cts_root_buffer]
  lassign [[[$tap_net getFirstOutput] getInst] getLocation] from_x from_y
  set length [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($length / $::cts_buffer_distance)))}]
  set cells {}
  set nets {}
  set input $tap_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages * $dbu}]
    set run [expr {abs($x - $from_x)}]
    if {$along <= $run} {
      set at_x [expr {round($from_x + ($x > $from_x ? $along : -$along))}]
      set at_y $from_y
    } else {
      set at_x $x
      set at_y [expr {round($from_y + ($y > $from_y ? 1 : -1) * ($along - $run))}]
    }
    set cell [odb::dbInst_create $block $master ${name}_$stage]
    $cell setLocation $at_x $at_y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    if {$stage < $stages} {
      set input [odb::dbNet_create $block ${name}_net_$stage]
      $input setSigType CLOCK
      lappend nets $input
    } else {
      set input $net
    }
    [$cell findITerm X] connect $input
    lappend cells $cell
  }
  return [list $cells $nets]
}

proc remove_chain {chain} {
  lassign $chain cells nets
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Each bank's clock pins get a net of their own, driven by a chain from a tap of the free-running tree
# on the bank's logic side. Taps are ranked by their arrival plus the chain's estimated delay, the best
# few are built and measured, and the first within tolerance, or else the nearest, is kept.
set stage_delay 0.15
set tries 8
set tolerance 0.03
foreach inst $banks {
  set name [string map {\\ ""} [$inst getName]]
  regexp {bank\[(\d+)\]} $name -> index
  set pins [lmap pin {A_CLK B_CLK} {$inst findITerm $pin}]
  set box [$inst getBBox]
  set pin_x [expr {([[[lindex $pins 0] getBBox] xMin] + [[[lindex $pins 1] getBBox] xMin]) / 2}]
  if {[$inst getOrient] eq "MX"} {
    set pin_y [expr {[$box yMax] + round(($bank_halo_y + 4) * $dbu)}]
  } else {
    set pin_y [expr {[$box yMin] - round(($bank_halo_y + 4) * $dbu)}]
  }
  set net [odb::dbNet_create $block bank_clock_$index]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin connect $net
  }

  set ranked {}
  foreach tap $taps {
    lassign $tap tap_net time driver
    lassign [$driver getLocation] x y
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($length / $cts_buffer_distance)))}]
    lappend ranked [list [expr {abs($time + $stages * $stage_delay - $target)}] $tap_net]
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
    set tap_net [lindex $entry 1]
    set chain [hang_chain bank_clock_buffer_$index $tap_net $net $pin_x $pin_y]
    estimate_parasitics -placement
    set time [arrival [$inst getName]/A_CLK slow]
    remove_chain $chain
    if {![llength $best] || abs($time - $target) < abs([lindex $best 0] - $target)} {
      set best [list $time $tap_net]
    }
    if {abs($time - $target) < $tolerance} {
      break
    }
  }
  hang_chain bank_clock_buffer_$index [lindex $best 1] $net $pin_x $pin_y
  puts [format "bank %d: tapped from %s, arrival %.3f ns slow" $index [[lindex $best 1] getName] [lindex $best 0]]

  # a tap with eight loads takes no more
  set taps [lmap tap $taps {expr {[llength [[lindex $tap 0] getITerms]] > 8 ? [continue] : $tap}}]
}
global_connect
estimate_parasitics -placement

# lead of each bank clock pin on the register tree's mean
foreach inst $banks {
  foreach pin {A_CLK B_CLK} {
    set slow [arrival [$inst getName]/$pin slow]
    set fast [arrival [$inst getName]/$pin fast]
    puts [format "%s/%s: lead %.3f ns slow, %.3f ns fast" [$inst getName] $pin \
      [expr {$slow_mean - $slow}] [expr {$fast_mean - $fast}]]
  }
}
