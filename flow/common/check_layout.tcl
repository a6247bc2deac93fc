source flow/common/setup.tcl
read_design_db $build/$::env(STAGE).odb
set failures {}

# macros: inside the core, on the manufacturing grid, placed firm, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "[$inst getName] is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is [$inst getPlacementStatus]"
  }
  foreach other [lrange $macros [expr {[lsearch $macros $inst] + 1}] end] {
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Legal placement and a connected grid. The global placement is legalized here, in memory only, because
# check_placement and the grid check need cells on rows.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/ci_grid_$net.rpt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "CI checks failed:"
  foreach failure [lrange $failures 0 49] {
    puts "  $failure"
  }
  exit 1
}
puts "CI checks passed"
