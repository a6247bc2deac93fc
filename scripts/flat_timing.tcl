set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
# CORNER in a SPEF path stands for the session's corner
set top_spef [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef [string map [list CORNER $corner] $::env(FLAT_ENGINE_SPEF)]
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set period_scale $::env(FLAT_PERIOD_SCALE)
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set session ${mode}_$corner
file delete -force $out/$session
file mkdir $out/$session
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL: $reason"
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  if {$::development} {
    append verdict " (development run, not a sign-off figure)"
  }
  lappend ::table "" "result $::session: $verdict"
  foreach reason $::failures {
    lappend ::table "  $reason"
  }
  set file [open $::out/flat_$::session.txt w]
  puts $file [join $::table \n]
  close $file
  puts [join $::table \n]
  exit [expr {[llength $::failures] ? 1 : 0}]
}

# A run without the top's SPEF serves development on a placed top only: its nets are unannotated and
# the top has no clock tree, so clocks stay ideal.
set development [expr {$top_spef eq "none"}]
set table [list "flat timing, mode $mode, corner $corner"]
if {$development} {
  set banner "DEVELOPMENT RUN: no top SPEF, top nets unannotated, ideal clocks. Not a sign-off figure."
  puts $banner
  lappend table $banner
}
if {$period_scale != 1} {
  set banner "CLOCK PERIODS SCALED BY $period_scale: not the committed constraints."
  puts $banner
  lappend table $banner
}

# kit views of the corner
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner"
  finish
}
lassign [dict get $corners $corner] cell_corner macro_corner
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_corner.lib]
foreach macro $::env(FLAT_MACROS) {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

# every input present before anything is read
set sdc constraints/pic_top.$mode.sdc
set inputs [list {*}$libraries $top_netlist $engine_netlist $engine_spef $sdc]
if {!$development} {
  lappend inputs $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
if {[llength $failures]} {
  finish
}
lappend table "top      $top_netlist, [expr {$development ? "no SPEF" : $top_spef}]"
lappend table "engine   $engine_netlist, $engine_spef (x[llength $engines])"

# link
foreach library $libraries {
  read_liberty $library
}
read_verilog $engine_netlist
read_verilog $top_netlist
link_design pic_top

proc owner {name} {
  expr {[regexp {^(u_engine\d+)/} $name -> engine] ? $engine : "top"}
}

# The engine must be the routed netlist, never its timing model, and every leaf must have a Liberty cell.
if {[sta::find_liberty_cell pic_engine] ne "NULL"} {
  fail "a Liberty cell pic_engine is loaded"
}
set unlinked {}
set leaves [dict create top 0]
foreach engine $engines {
  dict set leaves $engine 0
}
foreach instance [sta::network_leaf_instances] {
  set name [get_full_name $instance]
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "$name ([get_name [$instance cell]])"
  }
  dict incr leaves [owner $name]
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] unlinked instances: [join [lrange $unlinked 0 4] ", "]"
}
foreach engine $engines {
  set instance [sta::find_instance $engine]
  if {$instance eq "NULL" || [$instance is_leaf] || [get_name [$instance cell]] ne "pic_engine"} {
    fail "$engine is not linked to the pic_engine netlist"
  }
}
set engine_leaves [lsort -unique [lmap engine $engines {dict get $leaves $engine}]]
if {[llength $engine_leaves] != 1 || $engine_leaves == 0} {
  fail "engine leaf counts differ or are zero: $leaves"
}
lappend table "leaf instances: top [dict get $leaves top], each engine [lindex $engine_leaves 0]"
if {[llength $failures]} {
  finish
}

# The top's SPEF goes first. A top-level net read later replaces the network that the engine's SPEF
# has stitched onto it at the boundary pin, and the boundary nets then lose their engine half.
proc read_parasitics {} {
  if {!$::development} {
    read_spef $::top_spef
  }
  foreach engine $::engines {
    read_spef -path $engine $::engine_spef
  }
}
read_parasitics

# Drivers without a load are listed too, so only loaded ones count against the limit. Without the top's
# SPEF, top nets and the nets that cross an engine's boundary are counted apart and not judged.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {inside {} boundary {} top {}}
set unloaded 0
set expected 0
set listed 0
set parsed 1
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
    if {$listed != $expected} {
      set parsed 0
    }
    incr expected $count
    continue
  }
  if {[string trim $line] eq "" || [regexp {^  \S} $line]} continue
  if {![regexp {^ (\S.*)$} $line -> name]} {
    set parsed 0
    continue
  }
  incr listed
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "report_parasitic_annotation names $name, which is not found"
    continue
  }
  set where [owner $name]
  set class [expr {$where eq "top" ? "top" : "inside"}]
  set loads 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    incr loads
    if {[owner [get_full_name [[$edges next] to_pin]]] ne $where} {
      set class boundary
    }
  }
  $edges finish
  if {$loads} {
    dict lappend loaded $class $name
  } else {
    incr unloaded
  }
}
if {!$parsed || $listed != $expected || ![regexp {^Found} $annotation]} {
  fail "report_parasitic_annotation output not parsed"
}
set file [open $out/$session/unannotated.txt w]
dict for {class names} $loaded {
  foreach name $names {
    puts $file "$class $name"
  }
}
close $file
set counts [dict map {class names} $loaded {llength $names}]
lappend table "unannotated loaded nets: engines [dict get $counts inside], boundary [dict get $counts boundary],\
  top [dict get $counts top] (limit $unannotated_limit), besides $unloaded drivers without a load"
set unannotated [dict get $counts inside]
if {$development} {
  lappend table "  boundary and top nets not judged without a top SPEF"
} else {
  incr unannotated [expr {[dict get $counts boundary] + [dict get $counts top]}]
}
if {$unannotated > $unannotated_limit} {
  fail "$unannotated loaded nets unannotated, limit $unannotated_limit, listed in $out/$session/unannotated.txt"
}

# constraints
if {$period_scale != 1} {
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set scaled {}
  foreach line $lines {
    if {[regexp {^(create_clock .*-period )([0-9.]+)(.*)$} $line -> head period tail]} {
      set line $head[expr {$period * $period_scale}]$tail
    }
    lappend scaled $line
  }
  set sdc $out/$session/pic_top.$mode.scaled.sdc
  set file [open $sdc w]
  puts $file [join $scaled \n]
  close $file
}
if {!$development} {
  set ::clock_tree_built 1
}

# The port budgets count from the mean clock arrival at the top's own registers, as the top's sign-off
# takes it with the engines and SRAMs as macros. The flat netlist shows the engines' leaf registers and
# the SRAMs too, so the register list that the constraints' helper reads leaves them out.
proc top_registers {pins} {
  lmap pin $pins {
    set instance [$pin instance]
    expr {[regexp {^u_engine\d+/} [get_full_name $instance]] || [get_name [$instance cell]] in $::env(FLAT_MACROS)
      ? [continue] : $pin}
  }
}
rename ::source ::flat_source
proc ::source {args} {
  uplevel 1 [list ::flat_source {*}$args]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    catch {rename ::clock_arrival::all_latencies {}}
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      rename ::sta::all_registers ::sta::flat_all_registers
      proc ::sta::all_registers {args} {
        ::top_registers [::sta::flat_all_registers {*}$args]
      }
      set failed [catch {::clock_arrival::all_latencies $skip} result]
      rename ::sta::all_registers {}
      rename ::sta::flat_all_registers ::sta::all_registers
      if {$failed} {
        error $result
      }
      return $result
    }
  }
}
read_sdc $sdc
rename ::source {}
rename ::flat_source ::source
if {!$development} {
  set_propagated_clock [all_clocks]

  # a load set after the SPEF is timed wrongly until the SPEF is read again
  read_parasitics
}
lappend table "constraints $sdc, clocks [expr {$development ? "ideal" : "propagated"}]"

# worst slack for each clock
lappend table "" [format "%-8s %10s %10s %10s" clock period_ns setup_ns hold_ns]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set row [format "%-8s %10.4f" $name [sta::time_sta_ui [$clock period]]]
  foreach side {max min} {
    set ends [find_timing_paths -to $clock -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail "no timed path to clock $name ($side)"
      append row [format " %10s" -]
      continue
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    append row [format " %10.4f" $slack]
    if {$slack < 0} {
      fail "[dict get {max setup min hold} $side] slack [format %.4f $slack] ns at clock $name, [get_full_name [[lindex $ends 0] pin]]"
    }
  }
  lappend table $row
}
lappend table [format "setup TNS %.4f ns" [total_negative_slack -max]]
foreach side {max min} {
  set slack [worst_slack -$side]
  if {$slack < 0} {
    fail "worst [dict get {max setup min hold} $side] slack [format %.4f $slack] ns over the whole design"
  }
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $out/$session/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $out/$session/hold.rpt

# Clock arrival at a register's rising clock pin, halfway between early and late, from the timer's own tags
# (the source edge time taken off); empty where no propagated clock arrives.
proc clock_arrival {instance} {
  set pins [get_pins -quiet -of_objects $instance -filter "is_register_clock"]
  if {![llength $pins]} {
    set pins [get_pins -quiet -of_objects $instance -filter "is_clock"]
  }
  set times {}
  foreach pin $pins {
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\s(\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
          lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        }
      }
      $paths finish
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Paths across each engine's boundary, both ways: hub register to engine register through the command
# and stream inputs, engine register to hub register through the partial-sum and residual outputs.
lappend table "" [format "%-10s %-4s %9s %9s %6s %8s %8s %9s %9s" engine way setup_ns hold_ns paths skew_min skew_max hub_ns engine_ns]
foreach engine $engines {
  set crossings [dict create \
    in [get_pins -quiet -filter "direction == input" [list $engine/cmd_* $engine/stm_*]] \
    out [get_pins -quiet -filter "direction == output" [list $engine/prt_* $engine/stm_*]]]
  dict for {way pins} $crossings {
    if {![llength $pins]} {
      fail "$engine has no $way boundary pins"
      continue
    }
    set row [format "%-10s %-4s" $engine $way]
    set skews {}
    set arrivals {hub {} engine {}}
    set count 0
    foreach side {max min} {
      set worst ""
      foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_property $end startpoint]
        set endpoint [get_property $end endpoint]
        set clock_pin [get_property $end endpoint_clock_pin]
        if {$clock_pin eq "" || [$start is_top_level_port] || [$end is_output_delay]} continue
        set inside_start [string match $engine/* [get_full_name $start]]
        set inside_end [string match $engine/* [get_full_name $endpoint]]
        if {$way eq "in" ? ($inside_start || !$inside_end) : (!$inside_start || $inside_end)} continue
        if {$worst eq ""} {
          set worst $end
        }
        if {$side eq "min"} continue
        incr count
        if {$development} continue
        set launch [clock_arrival [$start instance]]
        set capture [clock_arrival [$clock_pin instance]]
        if {$launch eq "" || $capture eq ""} {
          fail "no propagated clock at [get_full_name [$start instance]] or [get_full_name [$clock_pin instance]]"
          continue
        }
        lappend skews [expr {1000 * ($capture - $launch)}]
        set hub [expr {$way eq "in" ? [list $start $launch] : [list $clock_pin $capture]}]
        set inside [expr {$way eq "in" ? [list $clock_pin $capture] : [list $start $launch]}]
        dict set arrivals hub [get_full_name [[lindex $hub 0] instance]] [lindex $hub 1]
        dict set arrivals engine [get_full_name [[lindex $inside 0] instance]] [lindex $inside 1]
      }
      if {$worst eq ""} {
        fail "no register-to-register $side path crosses $engine ($way)"
        append row [format " %9s" -]
        continue
      }
      set slack [sta::time_sta_ui [$worst slack]]
      append row [format " %9.4f" $slack]
      if {$slack < 0} {
        fail "$engine $way [dict get {max setup min hold} $side] slack [format %.4f $slack] ns, [get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
      }
      report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 3 >> $out/$session/$engine.rpt
    }
    append row [format " %6d" $count]
    if {$development} {
      append row "   ideal clocks"
    } elseif {[llength $skews]} {
      set skews [lsort -real $skews]
      append row [format " %8.1f %8.1f" [lindex $skews 0] [lindex $skews end]]
      foreach group {hub engine} {
        set values [dict values [dict get $arrivals $group]]
        append row [format " %9.4f" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
      }
    }
    lappend table $row
  }
}
lappend table "Skew is the capture register's clock arrival less the launching one's, each midway between early and late," \
  "on the worst setup path to every endpoint. Hub and engine give the mean arrival at the registers of those paths."

finish
