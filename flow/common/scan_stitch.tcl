set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops, with the D-side shift stages (a synchroniser's first stage among them) marked: no chain may end on one
set flops {}
set avoid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lappend flops [list $inst {*}[center $inst]]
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
if {![llength $flops]} {
  error "no scan flops: scan_replace has not run"
}

# Chains by location: bands of equal count from south to north, one chain a band. Each chain runs west
# along the upper half of its band and back east along the lower half, so both ends lie by the east edge pins.
set by_height [lsort -integer -index 2 $flops]
set total [llength $by_height]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set band [lrange $by_height $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set back [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set order [lmap entry [concat $outward $back] {lindex $entry 0}]
  for {set k [expr {[llength $order] - 1}]} {$k > 0 && [dict exists $avoid [lindex $order $k]]} {incr k -1} {}
  if {$k < [llength $order] - 1} {
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
  }
  lappend chains $order
}

# stitch: scan_in[i] to the first flop, Q to SCD along the chain, the last Q to scan_out[i]
set enable [[$block findBTerm $scan_enable_port] getNet]
set chain_index 0
foreach order $chains {
  set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_[$inst getName]"]
    }
    set previous [$q getNet]
  }

  # the RTL ties scan_out low until the chain is stitched
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set drivers [lmap iterm [$tie_net getITerms] {$iterm getInst}]
    if {[llength $drivers] == 1} {
      odb::dbInst_destroy [lindex $drivers 0]
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chain $chain_index: [llength $order] flops"
  incr chain_index
}
