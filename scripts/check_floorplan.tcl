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
}
if {![dict exists $targets $level]} {
  error "no floorplan targets for $level"
}
set target [dict get $targets $level]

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

puts [format "start utilization %.1f%%, now %.1f%%, outline %.2f x %.2f um, %d banks, cells %s, %d scan flops in chains of %s" \
  $start_percent [utilization $block] $width $height [llength $banks] [expr {$legal ? "legal" : "not yet legal"}] \
  [dict size $flops] [join $lengths /]]
if {[llength $failures]} {
  puts "floorplan check failed:"
  foreach message [lrange $failures 0 49] {
    puts "  $message"
  }
  if {[llength $failures] > 50} {
    puts "  and [expr {[llength $failures] - 50}] more"
  }
  exit 1
}
puts "floorplan check passed"
