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
    bank RM_IHPSG13_2P_256x16_c2_bm_bist banks 4 pin_edge east chains 8
    lowest_signal_layer Metal2 highest_signal_layer Metal5 supply_pin_layer TopMetal1 least_halo 10.0
  }
  pic_top {
    side_um {2800 3100} notch_fraction {0.45 0.55}
    engine_master pic_engine engines {u_engine0 u_engine1 u_engine2 u_engine3} largest_channel 25.0
    sram_pairs {*u_symbol_store1* *u_symbol_store0* *u_user_table* *u_finger_table*}
    pin_sides {
      {fe_*} west {rake_fin_*} notch_south {rake_res_*} notch_west
      {dec_* apb_* clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*} south
    }
    chains 9 clk_chains 8
    lowest_signal_layer Metal2 highest_signal_layer TopMetal2 supply_pin_layers {TopMetal1 TopMetal2}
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

# Top: the square with its northeast quarter notched, engines, SRAM pairs, pins by edge, supplies and chains.
if {$level eq "pic_top"} {
  if {$signal_layers ne "[dict get $target lowest_signal_layer]-[dict get $target highest_signal_layer]"} {
    fail "setting signal_layers $signal_layers differs from the target"
  }
  if {$scan_chains != [dict get $target chains]} {
    fail "setting scan_chains $scan_chains differs from [dict get $target chains]"
  }

  read_db $::env(PLACED_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  proc microns {value} {
    return [expr {$value / double($::dbu)}]
  }
  proc overlaps {a x0 y0 x1 y1} {
    return [expr {[$a xMax] > $x0 && [$a xMin] < $x1 && [$a yMax] > $y0 && [$a yMin] < $y1}]
  }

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

  # Cells are judged once they are legal, since a global placement overlaps them by design. Macros always.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_origins {}
  foreach row [$block getRows] {
    dict lappend row_origins [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
  }
  set legal 1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      if {![dict exists $row_origins $y] || ($x - [lindex [dict get $row_origins $y] 0]) % $site_width} {
        set legal 0
        break
      }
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

  # Engines 0 to 2 stacked south to north on the west core edge with their pins east, channels within the
  # limit and a strip below; engine 3 mirrored in the southeast corner with its pins west.
  proc pin_edges {inst} {
    set box [$inst getBBox]
    set edges {east 0 west 0 north 0 south 0 inside 0}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      foreach {edge test} [list \
          east [expr {[$box xMax] - [$pin xMax] < 1000}] west [expr {[$pin xMin] - [$box xMin] < 1000}] \
          north [expr {[$box yMax] - [$pin yMax] < 1000}] south [expr {[$pin yMin] - [$box yMin] < 1000}]] {
        if {$test} {
          dict incr edges $edge
          break
        }
      }
      if {!$test} {
        dict incr edges inside
      }
    }
    return $edges
  }
  proc signal_count {inst} {
    return [llength [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? 1 : [continue]}}]]
  }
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

  # SRAM pairs flush east between engine 3 and the notch, pin edges facing each other across a channel
  set srams {}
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
    lappend srams {*}$pair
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
  foreach inst $srams {
    set box [$inst getBBox]
    if {[llength $engines] == 4 && [$box yMin] < [[$engine3 getBBox] yMax] || [$box yMax] > $notch_y} {
      fail "[$inst getName] is not between engine 3 and the notch"
    }
    if {[$core xMax] - [$box xMax] >= [[[lindex [$block getRows] 0] getSite] getWidth]} {
      fail "[$inst getName] is not flush with the east core edge"
    }
  }

  # Metal5 stripes cross every Metal4 supply pin of every SRAM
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
  foreach inst $srams {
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

  # Pins: front end on the west edge below engine 0, RAKE list on the notch's south edge and residual on its
  # west edge within a quarter of the notch from the inside corner, the rest on the south edge. Supplies
  # only at the die boundary, on the top layers.
  set reach [expr {([$die xMax] - $notch_x) / 4}]
  set strip_top [expr {[llength $engines] == 4 ? [[$engine0 getBBox] yMin] : [$die yMax]}]
  set lowest [[$tech findLayer [dict get $target lowest_signal_layer]] getRoutingLevel]
  set highest [[$tech findLayer [dict get $target highest_signal_layer]] getRoutingLevel]
  set sides {}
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
        if {[$box xMin] != [$die xMin] && [$box yMin] != [$die yMin] && [$box xMax] != [$die xMax] && [$box yMax] != [$die yMax]} {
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
    foreach box $boxes {
      set level_index [[$box getTechLayer] getRoutingLevel]
      if {$level_index < $lowest || $level_index > $highest} {
        fail "pin $name on [[$box getTechLayer] getName]"
      }
      switch $pin_side {
        west {set right [expr {[$box xMin] == [$die xMin] && [$box yMax] <= $strip_top}]}
        south {set right [expr {[$box yMin] == [$die yMin]}]}
        notch_south {set right [expr {[$box yMax] == $notch_y && [$box xMin] >= $notch_x && [$box xMax] <= $notch_x + $reach}]}
        notch_west {set right [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y && [$box yMax] <= $notch_y + $reach}]}
      }
      if {!$right} {
        fail "pin $name is not on its edge ($pin_side)"
      }
    }
  }

  # Scan: chains 0 to 7 on clk through chain i of every engine, chain 8 on pclk, every flop scanned and on one
  # chain, none mixing clocks or ending on a shift stage, and the top's share of the clk chains balanced
  proc scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
  }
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
  proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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
    } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
      fail "[$inst getName] ($master) is not scanned"
    }
  }
  set enabled {}
  foreach iterm [loads [[$block findBTerm $scan_enable_port] getNet]] {
    if {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq "SCE"} {
      dict set enabled [$iterm getInst] 1
    }
  }
  set shares {}
  for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      fail "no port scan_in\[$chain\]"
      continue
    }
    set expected [expr {$chain < [dict get $target clk_chains] ? "clk" : "pclk"}]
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
      lappend shares $length
      if {[lsort $passed] ne [lsort [dict get $target engines]]} {
        fail "chain $chain passes [join $passed {, }] instead of every engine"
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
  if {[llength $shares] && [tcl::mathfunc::max {*}$shares] - [tcl::mathfunc::min {*}$shares] > 1} {
    fail "the top's share of the clk chains is unbalanced: $shares"
  }

  finish [format "outline %.2f um square, notch %.2f x %.2f um, %d engines, %d SRAMs, cells %s, pins %s, %d scan flops, top shares %s" \
    $side [microns [expr {[$die xMax] - $notch_x}]] [microns [expr {[$die yMax] - $notch_y}]] [llength $engines] \
    [llength $srams] [expr {$legal ? "legal" : "not yet legal"}] $sides [dict size $flops] [join $shares /]]
}

# flow settings against the targets
if {abs($start_utilization * 100 - [dict get $target utilization]) > 1e-6} {
  fail "setting start_utilization $start_utilization differs from [dict get $target utilization]%"
}
if {abs($aspect_ratio - [dict get $target aspect]) > 1e-6} {
  fail "setting aspect_ratio $aspect_ratio differs from [dict get $target aspect]"
}
if {$signal_layers ne "[dict get $target lowest_signal_layer]-[dict get $target highest_signal_layer]"} {
  fail "setting signal_layers $signal_layers differs from the target"
}
if {$supply_pin_layer ne [dict get $target supply_pin_layer]} {
  fail "setting supply_pin_layer $supply_pin_layer differs from the target"
}
if {$scan_chains != [dict get $target chains]} {
  fail "setting scan_chains $scan_chains differs from [dict get $target chains]"
}
if {min($bank_halo_x, $bank_halo_y) < [dict get $target least_halo]} {
  fail "bank keep-out below [dict get $target least_halo] um"
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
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

# utilization at the start, from the floorplan before scan
set start [odb::dbDatabase_create]
odb::read_db $start $::env(START_DB)
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set start_percent [utilization $start_block]
if {abs($start_percent - [dict get $target utilization]) > [dict get $target utilization_tolerance]} {
  fail [format "start utilization %.1f%%, target %.1f%%" $start_percent [dict get $target utilization]]
}

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set width [microns [$die dx]]
set height [microns [$die dy]]
if {$width <= $height || abs($width / $height - [dict get $target aspect]) > [dict get $target aspect_tolerance]} {
  fail [format "outline %.2f x %.2f um, not %.2f:1 with the long side east-west" $width $height [dict get $target aspect]]
}

# banks: west end, two strips on the north and south core edges, pins facing the middle band
set banks [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq [dict get $target bank] ? $inst : [continue]}}]
if {[llength $banks] != [dict get $target banks]} {
  fail "[llength $banks] banks, expected [dict get $target banks]"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $banks {
  set name [$inst getName]
  set box [$inst getBBox]
  set north [expr {[$box yMin] > $middle}]
  set pins_low 0
  set pins_high 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < 1000} {
      incr pins_low
    } elseif {[$box yMax] - [$pin yMax] < 1000} {
      incr pins_high
    }
  }
  set signals [llength [lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? 1 : [continue]}}]]
  if {$north} {
    if {$pins_low != $signals} {
      fail "$name on the north strip has [expr {$signals - $pins_low}] pins not facing south ([$inst getOrient])"
    }
    if {[$core yMax] - [$box yMax] >= $row_height} {
      fail "$name is not on the north core edge"
    }
  } else {
    if {$pins_high != $signals} {
      fail "$name on the south strip has [expr {$signals - $pins_high}] pins not facing north ([$inst getOrient])"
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
  set count [llength [lmap inst $banks {expr {([[$inst getBBox] yMin] > $middle) == ($side eq "north") ? 1 : [continue]}}]]
  if {$count != [dict get $target banks] / 2} {
    fail "$count banks on the $side strip"
  }
}

# Keep-outs round the banks: no row and a hard blockage in each, and once the cells are legal, no cell.
# A global placement is judged by its rows and blockages alone, since it overlaps cells by design.
set halo_x [expr {round($bank_halo_x * $dbu)}]
set halo_y [expr {round($bank_halo_y * $dbu)}]
set keep_outs {}
foreach bank $banks {
  set box [$bank getBBox]
  lappend keep_outs [list $bank \
    [expr {max([$core xMin], [$box xMin] - $halo_x)}] [expr {max([$core yMin], [$box yMin] - $halo_y)}] \
    [expr {min([$core xMax], [$box xMax] + $halo_x)}] [expr {min([$core yMax], [$box yMax] + $halo_y)}]]
}
proc in_keep_out {box keep_out} {
  lassign $keep_out bank x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
foreach keep_out $keep_outs {
  set bank [lindex $keep_out 0]
  foreach row [$block getRows] {
    if {[in_keep_out [$row getBBox] $keep_out]} {
      fail "row [$row getName] runs into the keep-out of [$bank getName]"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign $keep_out bank x0 y0 x1 y1
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no hard placement blockage covers the keep-out of [$bank getName]"
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
}
set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] || ![$inst isPlaced] ? [continue] : $inst}}]
set legal 1
foreach inst $cells {
  lassign [$inst getLocation] x y
  if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_width} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach inst $cells {
    foreach keep_out $keep_outs {
      if {[in_keep_out [$inst getBBox] $keep_out]} {
        fail "[$inst getName] lies in the keep-out of [[lindex $keep_out 0] getName]"
      }
    }
  }
}

# pins: signals on the east edge within the signal layers, supplies on the supply pin layer only
set lowest [[$tech findLayer [dict get $target lowest_signal_layer]] getRoutingLevel]
set highest [[$tech findLayer [dict get $target highest_signal_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set boxes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
  if {![llength $boxes]} {
    fail "pin [$bterm getName] is not placed"
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$supply} {
      if {[$layer getName] ne [dict get $target supply_pin_layer]} {
        fail "supply pin [$bterm getName] on [$layer getName]"
      }
    } else {
      if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
        fail "pin [$bterm getName] on [$layer getName]"
      }
      if {[$box xMax] != [$die xMax]} {
        fail "pin [$bterm getName] is not on the east edge"
      }
    }
  }
}

# Metal5 stripes cross every Metal4 supply pin of every bank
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
foreach bank $banks {
  set box [$bank getBBox]
  set mirrored [string match *MX* [$bank getOrient]]
  foreach mterm [[$bank getMaster] getMTerms] {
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
        foreach stripe [dict get $stripes $net] {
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
      fail "$missed Metal4 shapes of [$bank getName]/[$mterm getName] are crossed by no $net stripe on Metal5"
    }
  }
}

# scan: every flop is a scan flop on one of the chains, the chains are balanced, and none ends on a shift stage
proc scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}
proc buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
# loads of a net, looking through buffers
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer $inst]} {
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
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[scan_flop $inst]} {
    dict set flops $inst 0
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    fail "[$inst getName] ($master) is not scanned"
  }
}
set enable [[$block findBTerm $scan_enable_port] getNet]
set enabled {}
foreach iterm [loads $enable] {
  if {[string match *dbITerm* $iterm] && [[$iterm getMTerm] getName] eq "SCE"} {
    dict set enabled [$iterm getInst] 1
  }
}
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set next [lmap load [loads $net] {
      expr {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD" ? $load : [continue]}
    }]
    set out [lmap load [loads $net] {expr {[string match *dbBTerm* $load] ? [$load getName] : [continue]}}]
    if {"scan_out\[$chain\]" in $out} {
      break
    }
    if {[llength $next] != 1} {
      fail "chain $chain breaks after $length flops"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[dict get $flops $inst]} {
      fail "[$inst getName] is on two chains"
      break
    }
    dict set flops $inst 1
    incr length
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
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
  fail "chains are unbalanced: $lengths"
}

finish [format "start utilization %.1f%%, now %.1f%%, outline %.2f x %.2f um, %d banks, cells %s, %d scan flops in chains of %s" \
  $start_percent [utilization $block] $width $height [llength $banks] [expr {$legal ? "legal" : "not yet legal"}] \
  [dict size $flops] [join $lengths /]]
