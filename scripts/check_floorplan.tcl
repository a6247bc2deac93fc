set level $::env(LEVEL)
source flow/$level/settings.tcl
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# targets of the specification, for each level
set targets {
  pic_engine {
    utilization 54.0 utilization_tolerance 1.5 aspect 1.3 aspect_tolerance 0.02
    bank RM_IHPSG13_2P_256x16_c2_bm_bist banks 4 least_halo 10.0
    pin_sides {{*} east}
    chain_clocks {clk 8}
    lowest_signal_layer Metal2 highest_signal_layer Metal5 supply_pin_layers TopMetal1 supplies_at_boundary 0
  }
  pic_top {
    side_um {2800 3100} notch_fraction {0.45 0.55}
    engine_master pic_engine engines {u_engine0 u_engine1 u_engine2 u_engine3} largest_channel 25.0
    sram_pairs {*u_symbol_store1* *u_symbol_store0* *u_user_table* *u_finger_table*}
    pin_sides {
      {fe_*} west {rake_fin_*} notch_south {rake_res_*} notch_west
      {dec_* apb_* clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*} south
    }
    pin_order {
      notch_south {rake_fin_valid rake_fin_first rake_fin_data* rake_fin_ready}
      notch_west {rake_res_valid rake_res_first rake_res_data* rake_res_ready}
    }
    chain_clocks {clk 8 pclk 1}
    lowest_signal_layer Metal2 highest_signal_layer TopMetal2 supply_pin_layers {TopMetal1 TopMetal2} supplies_at_boundary 1
  }
}
if {![dict exists $targets $level]} {
  error "no floorplan targets for $level"
}
set target [dict get $targets $level]

proc finish {summary} {
  puts $summary
  if {[llength $::failures]} {
    puts "floorplan check failed:"
    foreach message [lrange $::failures 0 49] {
      puts "  $message"
    }
    if {[llength $::failures] > 50} {
      puts "  and [expr {[llength $::failures] - 50}] more"
    }
    exit 1
  }
  puts "floorplan check passed"
  exit 0
}

# flow settings against the targets
if {$signal_layers ne "[dict get $target lowest_signal_layer]-[dict get $target highest_signal_layer]"} {
  fail "setting signal_layers $signal_layers differs from the target"
}
set chains [tcl::mathop::+ {*}[dict values [dict get $target chain_clocks]]]
if {$scan_chains != $chains} {
  fail "setting scan_chains $scan_chains differs from $chains"
}
if {$level eq "pic_engine"} {
  if {abs($start_utilization * 100 - [dict get $target utilization]) > 1e-6} {
    fail "setting start_utilization $start_utilization differs from [dict get $target utilization]%"
  }
  if {abs($aspect_ratio - [dict get $target aspect]) > 1e-6} {
    fail "setting aspect_ratio $aspect_ratio differs from [dict get $target aspect]"
  }
  if {$supply_pin_layer ni [dict get $target supply_pin_layers]} {
    fail "setting supply_pin_layer $supply_pin_layer differs from the target"
  }
  if {min($bank_halo_x, $bank_halo_y) < [dict get $target least_halo]} {
    fail "bank keep-out below [dict get $target least_halo] um"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100 * $area / (double([$core dx]) * [$core dy])}]
}

# The floorplan before scan gives the start utilization. The database under check may be placed or final,
# so its die and core must still be the floorplan's.
foreach name {START_DB PLACED_DB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "no database $name ([expr {[info exists ::env($name)] ? $::env($name) : "not set"}])"
    finish "nothing checked"
  }
}
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_DB)
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set summary {}
if {[dict exists $target utilization]} {
  set start_percent [utilization $start_block]
  if {abs($start_percent - [dict get $target utilization]) > [dict get $target utilization_tolerance]} {
    fail [format "start utilization %.1f%%, target %.1f%%" $start_percent [dict get $target utilization]]
  }
  lappend summary [format "start utilization %.1f%%" $start_percent]
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
proc corners {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}
foreach {name box start_box} [list die $die [$start_block getDieArea] core $core [$start_block getCoreArea]] {
  if {[corners $box] ne [corners $start_box]} {
    fail "$name [corners $box] um differs from the floorplan's [corners $start_box] um"
  }
}
if {[dict exists $target utilization]} {
  lappend summary [format "now %.1f%%" [utilization $block]]
}

# signal pins of a macro on each edge, a corner pin on both
proc pin_edges {inst} {
  set box [$inst getBBox]
  set edges {east 0 west 0 north 0 south 0 inside 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set inside 1
    foreach {edge test} [list \
        east [expr {[$box xMax] - [$pin xMax] < 1000}] west [expr {[$pin xMin] - [$box xMin] < 1000}] \
        north [expr {[$box yMax] - [$pin yMax] < 1000}] south [expr {[$pin yMin] - [$box yMin] < 1000}]] {
      if {$test} {
        dict incr edges $edge
        set inside 0
      }
    }
    if {$inside} {
      dict incr edges inside
    }
  }
  return $edges
}
proc signal_count {inst} {
  return [llength [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? 1 : [continue]}}]]
}

# Cells are judged once they are legal, since a global placement overlaps them by design. Macros always.
proc cells_legal {block} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set origins {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend origins $y $x
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $origins $y] || ($x - [lindex [dict get $origins $y] 0]) % $site_width} {
      return 0
    }
  }
  return 1
}
set legal [cells_legal $block]

if {$level eq "pic_engine"} {
  # outline
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  if {$width <= $height || abs($width / $height - [dict get $target aspect]) > [dict get $target aspect_tolerance]} {
    fail [format "outline %.2f x %.2f um, not %.2f:1 with the long side east-west" $width $height [dict get $target aspect]]
  }
  lappend summary [format "outline %.2f x %.2f um" $width $height]
  set edges [dict create east [list xMax [$die xMax] [$die yMin] [$die yMax]]]

  # banks: west end, two strips on the north and south core edges, pins facing the middle band
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq [dict get $target bank] ? $inst : [continue]}}]
  if {[llength $macros] != [dict get $target banks]} {
    fail "[llength $macros] banks, expected [dict get $target banks]"
  }
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set facing [pin_edges $inst]
    set missing [expr {[signal_count $inst] - [dict get $facing [expr {[$box yMin] > $middle ? "south" : "north"}]]}]
    if {[$box yMin] > $middle} {
      if {$missing} {
        fail "$name on the north strip has $missing pins not facing south ([$inst getOrient])"
      }
      if {[$core yMax] - [$box yMax] >= $row_height} {
        fail "$name is not on the north core edge"
      }
    } else {
      if {$missing} {
        fail "$name on the south strip has $missing pins not facing north ([$inst getOrient])"
      }
      if {[$box yMin] != [$core yMin]} {
        fail "$name is not on the south core edge"
      }
    }
    if {[$box xMax] > ([$core xMin] + [$core xMax]) * 0.9} {
      fail "$name reaches the east end"
    }
  }
  foreach side {north south} {
    set count [llength [lmap inst $macros {expr {([[$inst getBBox] yMin] > $middle) == ($side eq "north") ? 1 : [continue]}}]]
    if {$count != [dict get $target banks] / 2} {
      fail "$count banks on the $side strip"
    }
  }
  lappend summary "[llength $macros] banks"

  # Keep-outs round the banks: no row and a hard blockage in each, and once the cells are legal, no cell
  set halo_x [expr {round($bank_halo_x * $dbu)}]
  set halo_y [expr {round($bank_halo_y * $dbu)}]
  foreach bank $macros {
    set box [$bank getBBox]
    set keep_out [list \
      [expr {max([$core xMin], [$box xMin] - $halo_x)}] [expr {max([$core yMin], [$box yMin] - $halo_y)}] \
      [expr {min([$core xMax], [$box xMax] + $halo_x)}] [expr {min([$core yMax], [$box yMax] + $halo_y)}]]
    lassign $keep_out x0 y0 x1 y1
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] {*}$keep_out]} {
        fail "row [$row getName] runs into the keep-out of [$bank getName]"
      }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no hard placement blockage covers the keep-out of [$bank getName]"
    }
    if {$legal} {
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] {*}$keep_out]} {
          fail "[$inst getName] lies in the keep-out of [$bank getName]"
        }
      }
    }
  }
}

if {$level eq "pic_top"} {
  # outline: a square of the target side
  set side [microns [$die dx]]
  if {[$die dx] != [$die dy]} {
    fail [format "outline %.2f x %.2f um is not square" [microns [$die dx]] [microns [$die dy]]]
  }
  lassign [dict get $target side_um] least most
  if {$side < $least || $side > $most} {
    fail [format "side %.2f um outside %s to %s um" $side $least $most]
  }

  # notch: the hard placement blockage in the northeast corner, about a quarter, with no row under it and an
  # obstruction over it on every routing and cut layer
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set notch [list [$box xMin] [$box yMin] [$die xMax] [$die yMax]]
    }
  }
  if {![llength $notch]} {
    fail "no hard placement blockage in the northeast corner"
    set notch [list [$die xMax] [$die yMax] [$die xMax] [$die yMax]]
  }
  lassign $notch notch_x notch_y
  lassign [dict get $target notch_fraction] least most
  foreach {name length} [list width [expr {[$die xMax] - $notch_x}] height [expr {[$die yMax] - $notch_y}]] {
    if {$length < $least * [$die dx] || $length > $most * [$die dx]} {
      fail [format "notch %s %.2f um is not about half the side" $name [microns $length]]
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$notch]} {
      fail "row [$row getName] runs into the notch"
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y \
          && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no obstruction covers the notch on [$layer getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ($legal || [[$inst getMaster] isBlock]) && [overlaps [$inst getBBox] {*}$notch]} {
      fail "[$inst getName] lies in the notch"
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box {*}$notch]} {
          fail "a $net wire runs into the notch"
          break
        }
      }
    }
  }
  lappend summary [format "outline %.2f um square, notch %.2f x %.2f um" \
    $side [microns [expr {[$die xMax] - $notch_x}]] [microns [expr {[$die yMax] - $notch_y}]]]

  # Engines 0 to 2 stacked south to north on the west core edge with their pins east, channels within the
  # limit and a strip below; engine 3 mirrored in the southeast corner with its pins west.
  set engines {}
  foreach name [dict get $target engines] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $target engine_master]} {
      fail "no engine $name"
      continue
    }
    lappend engines $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is [$inst getPlacementStatus]"
    }
  }
  set channels {}
  if {[llength $engines] == 4} {
    lassign $engines engine0 engine1 engine2 engine3
    set previous ""
    foreach inst [list $engine0 $engine1 $engine2] {
      set box [$inst getBBox]
      if {[$inst getOrient] ne "R0" || [dict get [pin_edges $inst] east] != [signal_count $inst]} {
        fail "[$inst getName] ([$inst getOrient]) does not have every pin on its east edge"
      }
      if {[$box xMin] != [$core xMin]} {
        fail "[$inst getName] is not on the west core edge"
      }
      if {$previous ne ""} {
        set below [$previous getBBox]
        set channel [expr {[$box yMin] - [$below yMax]}]
        lappend channels [format %.2f [microns $channel]]
        if {[$box xMin] != [$below xMin] || $channel < 0 || $channel > [dict get $target largest_channel] * $dbu} {
          fail [format "[$inst getName] is not stacked on [$previous getName] (channel %.2f um)" [microns $channel]]
        }
      }
      set previous $inst
    }
    if {[[$engine0 getBBox] yMin] <= [$core yMin]} {
      fail "[$engine0 getName] leaves no strip to the south"
    }
    if {[[$engine2 getBBox] yMax] > $notch_y && [[$engine2 getBBox] xMax] > $notch_x} {
      fail "[$engine2 getName] reaches the notch"
    }
    set box [$engine3 getBBox]
    if {[$engine3 getOrient] ne "MY" || [dict get [pin_edges $engine3] west] != [signal_count $engine3]} {
      fail "[$engine3 getName] ([$engine3 getOrient]) is not mirrored with every pin on its west edge"
    }
    if {[$box xMax] != [$core xMax] || [$box yMin] != [$core yMin]} {
      fail "[$engine3 getName] is not in the southeast corner"
    }
  }
  lappend summary "[llength $engines] engines, channels [join $channels /] um"

  # SRAM pairs flush east between engine 3 and the notch, pin edges facing each other across a channel
  set macros {}
  foreach {lower upper} [dict get $target sram_pairs] {
    set pair [lmap pattern [list $lower $upper] {
      set found [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] ? $inst : [continue]}}]
      if {[llength $found] != 1} {
        fail "$pattern matches [llength $found] macros"
        continue
      }
      lindex $found 0
    }]
    if {[llength $pair] != 2} {
      continue
    }
    lappend macros {*}$pair
    lassign $pair low high
    if {[dict get [pin_edges $low] north] != [signal_count $low]} {
      fail "[$low getName] ([$low getOrient]) has pins that do not face north"
    }
    if {[dict get [pin_edges $high] south] != [signal_count $high]} {
      fail "[$high getName] ([$high getOrient]) has pins that do not face south"
    }
    if {[[$high getBBox] yMin] <= [[$low getBBox] yMax]} {
      fail "[$high getName] is not above [$low getName]"
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[llength $engines] == 4 && [$box yMin] < [[$engine3 getBBox] yMax] || [$box yMax] > $notch_y} {
      fail "[$inst getName] is not between engine 3 and the notch"
    }
    if {[$core xMax] - [$box xMax] >= [[[lindex [$block getRows] 0] getSite] getWidth]} {
      fail "[$inst getName] is not flush with the east core edge"
    }
  }
  lappend summary "[llength $macros] SRAMs"

  # Pin edges: front end on the west edge below engine 0, RAKE list on the notch's south edge and residual on
  # its west edge within a quarter of the notch from the inside corner, the rest on the south edge
  set reach [expr {([$die xMax] - $notch_x) / 4}]
  set strip_top [expr {[llength $engines] == 4 ? [[$engine0 getBBox] yMin] : [$die yMax]}]
  set edges [dict create \
    west [list xMin [$die xMin] [$die yMin] $strip_top] \
    south [list yMin [$die yMin] [$die xMin] [$die xMax]] \
    notch_south [list yMax $notch_y $notch_x [expr {$notch_x + $reach}]] \
    notch_west [list xMax $notch_x $notch_y [expr {$notch_y + $reach}]]]
}
lappend summary "cells [expr {$legal ? "legal" : "not yet legal"}]"

# Metal5 stripes cross every Metal4 supply pin of every bank or SRAM
set stripes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
        dict lappend stripes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set mirrored [string match *MX* [$inst getOrient]]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    set missed 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} {
          continue
        }
        set x0 [expr {[$box xMin] + [$shape xMin]}]
        set x1 [expr {[$box xMin] + [$shape xMax]}]
        set y0 [expr {$mirrored ? [$box yMax] - [$shape yMax] : [$box yMin] + [$shape yMin]}]
        set y1 [expr {$mirrored ? [$box yMax] - [$shape yMin] : [$box yMin] + [$shape yMax]}]
        set crossed 0
        foreach stripe [expr {[dict exists $stripes $net] ? [dict get $stripes $net] : {}}] {
          lassign $stripe sx0 sy0 sx1 sy1
          if {$sx0 <= $x0 && $sx1 >= $x1 && $sy0 < $y1 && $sy1 > $y0} {
            set crossed 1
            break
          }
        }
        if {!$crossed} {
          incr missed
        }
      }
    }
    if {$missed} {
      fail "$missed Metal4 shapes of [$inst getName]/[$mterm getName] are crossed by no $net stripe on Metal5"
    }
  }
}

# Pins: every signal on its edge within the signal layers, supplies on the supply pin layers. An edge is the
# bound of the pin shape that must lie on it, that bound's value, and the span along the edge.
proc on_edge {box edge} {
  lassign $edge bound value low high
  if {$bound in {xMin xMax}} {
    return [expr {[$box $bound] == $value && [$box yMin] >= $low && [$box yMax] <= $high}]
  }
  return [expr {[$box $bound] == $value && [$box xMin] >= $low && [$box xMax] <= $high}]
}
set lowest [[$tech findLayer [dict get $target lowest_signal_layer]] getRoutingLevel]
set highest [[$tech findLayer [dict get $target highest_signal_layer]] getRoutingLevel]
set sides {}
set edge_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
  if {![llength $boxes]} {
    fail "pin $name is not placed"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ni [dict get $target supply_pin_layers]} {
        fail "supply pin $name on [[$box getTechLayer] getName]"
      }
      if {[dict get $target supplies_at_boundary] && [$box xMin] != [$die xMin] && [$box yMin] != [$die yMin] \
          && [$box xMax] != [$die xMax] && [$box yMax] != [$die yMax]} {
        fail "supply pin $name has a shape off the die boundary"
      }
    }
    continue
  }
  set pin_side ""
  foreach {patterns edge} [dict get $target pin_sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set pin_side $edge
      }
    }
  }
  if {$pin_side eq ""} {
    fail "pin $name belongs to no edge"
    continue
  }
  dict incr sides $pin_side
  dict lappend edge_pins $pin_side $name
  foreach box $boxes {
    set level_index [[$box getTechLayer] getRoutingLevel]
    if {$level_index < $lowest || $level_index > $highest} {
      fail "pin $name on [[$box getTechLayer] getName]"
    }
    if {![on_edge $box [dict get $edges $pin_side]]} {
      fail "pin $name is not on its edge ($pin_side)"
    }
  }
}
lappend summary "pins $sides"

# Pin order along an edge: away from the inside corner in the order of the groups, bits ascending
set order {}
if {[dict exists $target pin_order]} {
  dict for {edge groups} [dict get $target pin_order] {
    set expected {}
    foreach pattern $groups {
      lappend expected {*}[lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
      }]]
    }
    set others [lmap name [expr {[dict exists $edge_pins $edge] ? [dict get $edge_pins $edge] : {}}] {
      expr {$name in $expected ? [continue] : $name}
    }]
    if {[llength $others]} {
      fail "pins [join [lrange $others 0 4] {, }] on the $edge edge have no place in its order"
    }
    set rows {}
    foreach name $expected {
      set boxes [concat {*}[lmap pin [[$block findBTerm $name] getBPins] {$pin getBoxes}]]
      if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes, the pin order needs one"
        continue
      }
      set box [lindex $boxes 0]
      lappend rows [list $name [[$box getTechLayer] getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] $edge]
    }
    set axis [expr {[lindex [dict get $edges $edge] 0] in {xMin xMax} ? 3 : 2}]
    set along [lsort -real -index $axis $rows]
    set previous ""
    foreach row $along name $expected {
      if {[lindex $row 0] ne $name} {
        fail [format "%s at %.3f um on the %s edge stands where %s belongs" [lindex $row 0] [lindex $row $axis] $edge $name]
        break
      }
      if {$previous ne "" && [lindex $row $axis] <= [lindex $previous $axis]} {
        fail "[lindex $row 0] shares its position on the $edge edge with [lindex $previous 0]"
      }
      set previous $row
    }
    lappend order {*}$along
  }
  lappend summary "[llength $order] pins in order"
}

# Scan: every flop scanned and on one chain of its own clock, no chain ending on a shift stage, the clk chains
# balanced, and at the top each clk chain passes through the same chain of every engine
proc scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}
# loads of a net, looking through buffers
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[loads $out]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}
# The bound only stops a loop: the top's tree, with the delay buffers that balance the engines and the repair's
# useful-skew buffers, puts 37 cells between the clock port and a register.
proc clock_port {net} {
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $driver] != 1} {
      return ""
    }
    set inst [[lindex $driver 0] getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return ""
}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_flop $inst]} {
    dict set flops $inst 0
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]} {
    fail "[$inst getName] ($master) is not scanned"
  }
}
set enabled {}
foreach iterm [loads [[$block findBTerm $scan_enable_port] getNet]] {
  if {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq "SCE"} {
    dict set enabled [$iterm getInst] 1
  }
}
set engines [expr {[dict exists $target engines] ? [dict get $target engines] : {}}]
set clocks [concat {*}[lmap {clock count} [dict get $target chain_clocks] {lrepeat $count $clock}]]
set lengths {}
for {set chain 0} {$chain < [llength $clocks]} {incr chain} {
  set expected [lindex $clocks $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set passed {}
  set last ""
  while {1} {
    set next [lmap load [loads $net] {expr {[string match *dbITerm* $load] ? $load : [continue]}}]
    set out [lmap load [loads $net] {expr {[string match *dbBTerm* $load] ? [$load getName] : [continue]}}]
    set next [lmap iterm $next {
      set pin [[$iterm getMTerm] getName]
      expr {$pin eq "SCD" || ([[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin]) ? $iterm : [continue]}
    }]
    if {"scan_out\[$chain\]" in $out} {
      break
    }
    if {[llength $next] != 1} {
      fail "chain $chain breaks after $length flops"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [[[lindex $next 0] getMTerm] getName]
      if {$pin ne "scan_in\[$chain\]" || [$inst getName] in $passed} {
        fail "chain $chain enters [$inst getName] at $pin"
        break
      }
      lappend passed [$inst getName]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain ends in [$inst getName]"
        break
      }
      continue
    }
    if {[dict get $flops $inst]} {
      fail "[$inst getName] is on two chains"
      break
    }
    dict set flops $inst 1
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ne $expected} {
      fail "chain $chain ($expected) holds [$inst getName] on '$clock'"
    }
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$expected eq "clk"} {
    lappend lengths $length
    if {[lsort $passed] ne [lsort $engines]} {
      fail "chain $chain passes [join $passed {, }] instead of [expr {[llength $engines] ? "every engine" : "no block"}]"
    }
  } elseif {[llength $passed]} {
    fail "chain $chain ($expected) passes [join $passed {, }]"
  }
  if {$last ne ""} {
    set functional [lmap load [loads [[$last findITerm Q] getNet]] {
      expr {[string match *dbITerm* $load] && [[$load getMTerm] getName] ne "SCD" ? $load : [continue]}
    }]
    if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
      fail "chain $chain ends on the shift stage [$last getName]"
    }
  }
}
dict for {inst stitched} $flops {
  if {!$stitched} {
    fail "[$inst getName] is on no chain"
  }
  if {![dict exists $enabled $inst]} {
    fail "[$inst getName] has SCE apart from $scan_enable_port"
  }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "the clk chains are unbalanced: $lengths"
}
lappend summary "[dict size $flops] scan flops, clk chains of [join $lengths /]"

# Hand-off pin order, written only from a database that meets every target above
if {[info exists ::env(PIN_ORDER)]} {
  if {![llength $order]} {
    fail "$level has no pin order to write to $::env(PIN_ORDER)"
  } elseif {[llength $failures]} {
    fail "pin order not written to $::env(PIN_ORDER) because of the failures above"
  } else {
    set file [open $::env(PIN_ORDER) w]
    puts $file "pin layer x_um y_um edge"
    foreach row $order {
      puts $file [format "%s %s %.3f %.3f %s" {*}$row]
    }
    close $file
    puts "pin order: [llength $order] pins in $::env(PIN_ORDER)"
  }
}
if {[info exists ::env(PIN_ORDER_DOC)] && [llength $order] && ![llength $failures]} {
  set file [open $::env(PIN_ORDER_DOC) w]
  puts $file "RAKE pin order"
  puts $file "=============="
  puts $file ""
  puts $file "The RAKE ports of ``$level`` sit on the two inner edges of the notch. The finger list (``rake_fin_*``)"
  puts $file "is on the notch's south edge from west to east, and the residual (``rake_res_*``) is on its west edge"
  puts $file "from south to north. Each run starts next to the inside corner with valid and first, continues with the"
  puts $file "data bits in ascending order and ends with ready. Coordinates are pin centres from the die origin."
  puts $file ""
  puts $file "The table is generated by scripts/check_floorplan.tcl from $::env(PLACED_DB)."
  puts $file ""
  puts $file ".. csv-table::"
  puts $file "   :header: pin, layer, x (um), y (um), edge"
  puts $file ""
  foreach row $order {
    puts $file [format "   %s, %s, %.3f, %.3f, %s" {*}$row]
  }
  close $file
  puts "pin order table: $::env(PIN_ORDER_DOC)"
}

finish [join $summary ", "]
