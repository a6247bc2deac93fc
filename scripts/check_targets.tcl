package require json

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# targets of the specification
set targets {
  ir_drop_pct {pic_engine 1.5 pic_top 1.5 sum 3.0}
  rails {VDD VSS}
  bench_cycles {turnaround_cycles 12}
  update_cycles {update_latency_cycles 4 update_latency_slot_cycles 4}
}

proc finish {check} {
  if {[llength $::failures]} {
    puts "$check check failed:"
    foreach message $::failures {
      puts "  $message"
    }
    exit 1
  }
  puts "$check check passed"
  exit 0
}

proc read_file {path} {
  if {![file isfile $path]} {
    fail "no file $path"
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# The worst static drop of a rail, from the analysis log and from the voltage of every cell supply pin,
# whichever is larger. A rail's reference is its supply voltage in the log (0 V for ground). The pin voltages
# have six decimals, so their drops are rounded to 1 uV to compare with the log's three digits.
proc rail_drop {folder rail} {
  set log [read_file $folder/ir/$rail.log]
  if {![regexp -line {^Supply voltage\s*:\s*(\S+) V$} $log -> reference] || ![string is double -strict $reference]} {
    fail "$folder/ir/$rail.log has no supply voltage"
    return {}
  }
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V$} $log -> logged] || ![string is double -strict $logged]} {
    fail "$folder/ir/$rail.log has no worst-case drop"
    return {}
  }

  set path $folder/ir/$rail.voltage.csv
  set lines [split [string trimright [read_file $path] \n] \n]
  if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "$path does not start with the voltage header"
    return {}
  }
  set worst {-1 "" "" ""}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ,]
    lassign $fields instance terminal layer x y voltage
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      fail "$path line $number not understood: $line"
      return {}
    }
    set drop [expr {round(abs($voltage - $reference) * 1e6) / 1e6}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $instance $x $y]
    }
  }
  if {$number < 2} {
    fail "$path holds no pin"
    return {}
  }
  if {$logged > [lindex $worst 0]} {
    set worst [list $logged "" "" ""]
  }
  return [list $reference {*}$worst]
}

proc check_ir {engine_folder top_folder} {
  set limits [dict get $::targets ir_drop_pct]
  set percent {}
  foreach level {pic_engine pic_top} folder [list $engine_folder $top_folder] {
    if {![file isdirectory $folder/ir]} {
      fail "no IR results for $level in $folder"
      continue
    }
    set report [read_file $folder/report.json]
    if {$report eq "" || [catch {json::json2dict $report} report]} {
      fail "$folder/report.json cannot be read"
      continue
    }
    # the level's own sign-off, or that of its kit-update ECO
    if {[dict get $report name] ni [list $level ${level}_eco]} {
      fail "$folder holds the sign-off of [dict get $report name], not $level"
      continue
    }
    if {![dict exists $report checks ir]} {
      fail "the sign-off in $folder did not run its IR check"
      continue
    }

    # the supply's nominal voltage is the reference of the power rail
    set nominal 0.0
    set drops {}
    foreach rail [dict get $::targets rails] {
      set drop [rail_drop $folder $rail]
      if {[llength $drop]} {
        dict set drops $rail $drop
        set nominal [expr {max($nominal, [lindex $drop 0])}]
      }
    }
    if {$nominal <= 0} {
      fail "no supply voltage for $level in $folder"
      continue
    }
    dict for {rail drop} $drops {
      lassign $drop reference volts instance x y
      set share [expr {100 * $volts / $nominal}]
      dict set percent $rail $level $share
      puts [format "%s %s: %.4f%% of %.2f V (%.3f mV%s)" $level $rail $share $nominal [expr {1000 * $volts}] \
        [expr {$instance eq "" ? ", from the log" : " at $instance $x $y um"}]]
      if {$share > [dict get $limits $level]} {
        fail [format "%s %s drop %.4f%% above %.1f%%" $level $rail $share [dict get $limits $level]]
      }
    }
  }

  foreach rail [dict get $::targets rails] {
    if {![dict exists $percent $rail pic_engine] || ![dict exists $percent $rail pic_top]} {
      fail "no $rail drop for one of the levels, so their sum is unknown"
      continue
    }
    set sum [expr {[dict get $percent $rail pic_engine] + [dict get $percent $rail pic_top]}]
    puts [format "engine and top %s: %.4f%%" $rail $sum]
    if {$sum > [dict get $limits sum]} {
      fail [format "engine and top %s drop %.4f%% above %.1f%%" $rail $sum [dict get $limits sum]]
    }
  }
  finish "IR drop"
}

# Every run of the testbench must stay within each limit, and the workload run must print every figure.
proc check_bench_latency {folder} {
  set runs [lsort [glob -nocomplain -directory $folder run.test=*.log]]
  if {![llength $runs]} {
    fail "no testbench logs in $folder"
  }
  if {[file join $folder run.test=workload.log] ni $runs} {
    fail "no workload run in $folder"
  }
  set worst {}
  foreach path $runs {
    set seen {}
    set number 0
    set text [read_file $path]
    foreach line [split $text \n] {
      incr number
      if {![string match FIGURE* $line]} {
        continue
      }
      if {![regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
        fail "[file tail $path] line $number not understood: $line"
        continue
      }
      if {![dict exists $::targets bench_cycles $name]} {
        continue
      }
      if {![string is entier -strict $value]} {
        fail "[file tail $path] line $number not understood: $line"
        continue
      }
      dict set seen $name $value
      if {![dict exists $worst $name] || $value > [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $value [file tail $path]]
      }
      set limit [dict get $::targets bench_cycles $name]
      if {$value > $limit} {
        fail "[file tail $path]: $name $value above $limit"
      }
    }
    if {[dict size $seen] && ![regexp -line {^BENCH PASS$} $text]} {
      fail "[file tail $path] gives figures but the run did not pass"
    }
    if {[file tail $path] eq "run.test=workload.log"} {
      dict for {name limit} [dict get $::targets bench_cycles] {
        if {![dict exists $seen $name]} {
          fail "[file tail $path] prints no FIGURE $name"
        }
      }
    }
  }
  dict for {name result} $worst {
    lassign $result value run
    puts "$name: at most $value ([dict get $::targets bench_cycles $name] allowed), first reached in $run"
  }
}

# The testbench cannot print the update latency, so it comes from the probe runs of update_latency.py,
# one section a run in one log. Every run must pass and give the figure, one of them at least the
# figure of an update read just before a stream slot, and the script must have passed its own checks.
proc check_update_latency {path} {
  set text [read_file $path]
  if {$text eq ""} {
    return
  }
  set name [file tail $path]
  set runs {}
  set run ""
  set worst {}
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[regexp {^run test=(\S+)$} $line -> run]} {
      dict set runs $run {passed 0 status none figures {}}
      continue
    }
    if {$run eq ""} {
      continue
    }
    if {$line eq "BENCH PASS"} {
      dict set runs $run passed 1
    } elseif {[regexp {^exit status (\S+), \S+ s$} $line -> status]} {
      dict set runs $run status $status
    } elseif {[string match FIGURE* $line]} {
      if {![regexp {^FIGURE (\S+) (\S+)$} $line -> figure value] || ![string is entier -strict $value]} {
        fail "$name line $number not understood: $line"
        continue
      }
      if {![dict exists $::targets update_cycles $figure]} {
        continue
      }
      dict set runs $run figures $figure $value
      if {![dict exists $worst $figure] || $value > [lindex [dict get $worst $figure] 0]} {
        dict set worst $figure [list $value $run]
      }
      set limit [dict get $::targets update_cycles $figure]
      if {$value > $limit} {
        fail "$name, run $run: $figure $value above $limit"
      }
    }
  }

  if {![dict exists $runs workload]} {
    fail "$name has no workload run"
  }
  dict for {run result} $runs {
    if {[dict get $result status] ne "0"} {
      fail "$name, run $run: exit status [dict get $result status]"
    }
    if {![dict get $result passed]} {
      fail "$name, run $run: the testbench did not pass"
    }
    if {![dict exists $result figures update_latency_cycles]} {
      fail "$name, run $run: no FIGURE update_latency_cycles"
    }
  }
  dict for {figure limit} [dict get $::targets update_cycles] {
    if {![dict exists $worst $figure]} {
      fail "$name prints no FIGURE $figure"
    }
  }
  if {![regexp -line {^update latency runs passed$} $text]} {
    fail "$name does not record that the runs passed"
  }
  dict for {figure result} $worst {
    lassign $result value run
    puts "$figure: at most $value ([dict get $::targets update_cycles $figure] allowed), first reached in $run"
  }
}

proc check_latency {folder update_log} {
  check_bench_latency $folder
  check_update_latency $update_log
  finish "latency"
}

switch -- [lindex $argv 0] {
  ir {
    if {[llength $argv] != 3} {
      puts "usage: check_targets.tcl ir ENGINE_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER"
      exit 2
    }
    check_ir {*}[lrange $argv 1 end]
  }
  latency {
    if {[llength $argv] != 3} {
      puts "usage: check_targets.tcl latency BENCH_FOLDER UPDATE_LATENCY_LOG"
      exit 2
    }
    check_latency {*}[lrange $argv 1 end]
  }
  default {
    puts "usage: check_targets.tcl ir|latency FOLDER..."
    exit 2
  }
}
