set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48

# outline from the synthesized area: cells and banks fill 54% of the core, die 1.3:1 with the long side east-west
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $bank_area) / $start_utilization}]
set mx $core_margin_x
set my $core_margin_y
set a $aspect_ratio
set b [expr {2 * ($a * $my + $mx)}]
set die_height [expr {($b + sqrt($b * $b - 4 * $a * (4 * $mx * $my - $core_area))) / (2 * $a)}]
set core_height [expr {round(($die_height - 2 * $my) / $row_height) * $row_height}]
set core_width [expr {round(($a * $die_height - 2 * $mx) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $mx}]
set die_height [expr {$core_height + 2 * $my}]
puts [format "outline: cells %.0f um2, banks %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $bank_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]
source flow/common/tracks.tcl

# banks in two strips at the west end, pins facing the middle band: the LEF has them on the bottom edge,
# so the north pair stays R0 and the south pair is mirrored (MX)
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $bank_master ? $inst : [continue]}}]]
if {[llength $banks] != 4} {
  error "expected 4 instances of $bank_master, found [llength $banks]"
}
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set second_column [expr {$core_left + ceil(($bank_width + $bank_gap) / $site_width) * $site_width}]
set north_row [expr {$core_bottom + floor(($core_top - $core_bottom - $bank_height) / $row_height) * $row_height}]
set placements [list \
  [lindex $banks 0] $core_left $north_row R0 \
  [lindex $banks 1] $second_column $north_row R0 \
  [lindex $banks 2] $core_left $core_bottom MX \
  [lindex $banks 3] $second_column $core_bottom MX]
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# keep-outs round the banks, deeper across the long edges where the pins are: rows are cut for the legalizer, and a blockage
# keeps the global placer out too
cut_rows -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y
set core_right [expr {[$core xMax] / double($dbu)}]
foreach inst $banks {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_left, [$box xMin] / double($dbu) - $bank_halo_x)}] \
    [expr {max($core_bottom, [$box yMin] / double($dbu) - $bank_halo_y)}] \
    [expr {min($core_right, [$box xMax] / double($dbu) + $bank_halo_x)}] \
    [expr {min($core_top, [$box yMax] / double($dbu) + $bank_halo_y)}]]
}

# signal pins on the east edge, stream at the south end, commands and partial sums at the north,
# clock, reset and test between them
set pin_groups {
  {stm_res_data* stm_res_valid}
  {stm_data* stm_chip* stm_buffer stm_write stm_slot}
  {scan_out* scan_in* scan_en test_mode rst_n clk engine_id*}
  {cmd_data* cmd_valid}
  {prt_data* prt_valid prt_started}
}
proc bit_order {a b} {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> name_a index_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> name_b index_b
  if {$name_a ne $name_b} {
    return 0
  }
  return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}
set ordered {}
foreach group $pin_groups {
  set members {}
  foreach pattern $group {
    set matched [lsort -command bit_order [lmap bterm [$block getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {![llength $matched]} {
      error "pin pattern $pattern matches no port"
    }
    lappend members {*}$matched
  }
  lappend ordered $members
}
set signal_pins [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set placed [concat {*}$ordered]
if {[llength [lsort -unique $placed]] != [llength $signal_pins]} {
  error "pin groups cover [llength [lsort -unique $placed]] of [llength $signal_pins] signal pins"
}

# even spacing on Metal3 tracks, with a gap of four slots between groups
set track 0.42
set slots [expr {[llength $placed] + 4 * ([llength $ordered] - 1)}]
set edge_start [expr {$core_bottom + 20}]
set edge_length [expr {$core_top - $core_bottom - 40}]
set pitch [expr {floor($edge_length / $slots / $track) * $track}]
set y [expr {ceil($edge_start / $track) * $track}]
foreach group $ordered {
  foreach pin $group {
    place_pin -pin_name $pin -layer $pin_layer -location [list [expr {$die_width - 0.4}] $y] -pin_size {0.8 0.2} \
      -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  set y [expr {$y + 4 * $pitch}]
}
puts [format "pins: %d on the east edge, pitch %.2f um" [llength $placed] $pitch]
