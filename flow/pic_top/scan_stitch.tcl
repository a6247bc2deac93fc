set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a net, through buffers, inverters and clock gates
set roots {}
proc clock_port {net} {
  set start $net
  if {[dict exists $::roots $start]} {
    return [dict get $::roots $start]
  }
  set port ""
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $port eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {$port ne "" || [llength $driver] != 1} {
      break
    }
    set inst [[lindex $driver 0] getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  dict set ::roots $start $port
  return $port
}

# scan flops by clock, with the D-side shift stages (a synchroniser's first stage among them) marked
set flops {clk {} pclk {}}
set avoid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from '$clock', neither clk nor pclk"
  }
  dict lappend flops $clock [list $inst {*}[center $inst]]
  set q [[$inst findITerm Q] getNet]
  if {$q ne "NULL" && [llength [$q getITerms]] == 2 && ![llength [$q getBTerms]]} {
    foreach load [$q getITerms] {
      if {[$load getInst] ne $inst && [[$load getMTerm] getName] eq "D" \
          && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"} {
        dict set avoid $inst 1
      }
    }
  }
}
if {![llength [dict get $flops clk]]} {
  error "no scan flops: scan_replace has not run"
}

# Registers that drive an engine pin get dont-touch bus repeaters on their Q net, and repair_design
# stops (RSZ-3006) when such a net must also reach a distant engine's scan input. The flop ahead of the
# engines in a chain is therefore never one of them.
set bus {}
foreach entry [dict get $flops clk] {
  set inst [lindex $entry 0]
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    continue
  }
  foreach load [$q getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      dict set bus $inst 1
    }
  }
}

# Clock branch of a flop before the tree: the clock gate that drives it, or the root. A scan hop between
# branches needs hold buffers for their skew, so a chain keeps the flops of one branch together.
proc branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {[llength [$net getBTerms]] || $driver eq "NULL"} {
    return root
  }
  return [[$driver getInst] getName]
}

# Flops in the order of travel, branch by branch: each branch's flops in the order of travel, branches in the
# order of their first flop. The scan ports hold the chain's first and last flops to the port-skew limit, so
# both ends are flops of the root branch where it has two, and the routed repair delays no root flop for
# useful skew. The pclk flops are all gated.
proc branch_order {entries axis decreasing} {
  set sorted [lsort -integer {*}[expr {$decreasing ? "-decreasing" : ""}] -index $axis $entries]
  set groups {}
  foreach entry $sorted {
    dict lappend groups [branch [lindex $entry 0]] [lindex $entry 0]
  }
  return [concat {*}[dict values $groups]]
}
proc root_ends {order} {
  set roots [lmap inst $order {expr {[branch $inst] eq "root" && ![dict exists $::avoid $inst] ? $inst : [continue]}}]
  if {[llength $roots] < 2} {
    set roots [lmap inst $order {expr {[dict exists $::avoid $inst] ? [continue] : $inst}}]
  }
  if {[llength $roots] < 2} {
    set roots $order
  }
  set first [lindex $roots 0]
  set last [lindex $roots end]
  set middle [lmap inst $order {expr {$inst eq $first || $inst eq $last ? [continue] : $inst}}]
  return [list $first $middle $last]
}

# Chains 0 to 7 run on clk: each takes a band of the top's clk flops, bands of equal count from south to north.
# The west half of its band, east to west, leads to chain i of engines 0, 1, 2 and 3 in turn, and the east half,
# west to east, follows engine 3. Chain 8 takes every pclk flop, south to north.
set clk_chains 8
set engines [lmap index {0 1 2 3} {$block findInst u_engine$index}]
set by_height [lsort -integer -index 2 [dict get $flops clk]]
set total [llength $by_height]
set chains {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $total / $clk_chains}] [expr {($chain + 1) * $total / $clk_chains - 1}]]
  set by_x [lsort -integer -index 1 $band]
  set half [expr {[llength $by_x] / 2}]
  set head [branch_order [lrange $by_x 0 [expr {$half - 1}]] 1 1]
  set tail [branch_order [lrange $by_x $half end] 1 0]
  lassign [root_ends [concat $head $tail]] first middle last
  set split [expr {[llength $head] - ([lsearch -exact $head $first] >= 0) - ([lsearch -exact $head $last] >= 0)}]
  for {set index [expr {$split - 1}]} {$index > 0 && [dict exists $bus [lindex $middle $index]]} {incr index -1} {}
  if {$index < $split - 1} {
    set middle [linsert [lreplace $middle $index $index] [expr {$split - 1}] [lindex $middle $index]]
  }
  lappend chains [concat [list $first] [lrange $middle 0 [expr {$split - 1}]] [lmap engine $engines {list $engine $chain}] \
    [lrange $middle $split end] [list $last]]
}
lassign [root_ends [branch_order [dict get $flops pclk] 2 0]] first middle last
lappend chains [concat [list $first] $middle [list $last]]

# Stitch: scan_in[i] to the first element, each flop's Q or engine's scan_out to the next SCD or scan_in, the
# last to scan_out[i]. The engines' scan inputs and the top's scan outputs lose their tie cells.
proc untie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
set enable [[$block findBTerm $scan_enable_port] getNet]
set chain_index 0
foreach order $chains {
  set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  set flop_count 0
  foreach element $order {
    if {[llength $element] == 2} {
      lassign $element engine index
      set input [$engine findITerm "scan_in\[$index\]"]
      set tie_net [$input getNet]
      $input disconnect
      untie $tie_net
      $input connect $previous
      set output [$engine findITerm "scan_out\[$index\]"]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$engine getName]_$index"]
      }
      set previous [$output getNet]
      continue
    }
    [$element findITerm SCE] connect $enable
    [$element findITerm SCD] connect $previous
    set q [$element findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_[$element getName]"]
    }
    set previous [$q getNet]
    incr flop_count
  }

  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  untie $tie_net
  $scan_out connect $previous
  puts "scan chain $chain_index: $flop_count top flops, [expr {[llength $order] - $flop_count}] engine chains"
  incr chain_index
}
