# Setup repair with rebuffering. It can string long chains of buffers in series on one path, which then
# fails on its own delay, so chains of more than four new buffers are removed whole and their paths sized
# again without buffering. Returns the buffers added and those removed.
proc repair_setup_rebuffered {sequence} {
  set block [ord::get_db_block]
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -sequence $sequence

  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set added [$inst getName] $inst
    }
  }

  set longest_chain 4
  set chained {}
  dict for {name inst} $added {
    set chain [list $name]
    set upstream [upstream_buffer $inst $added]
    while {$upstream ne "" && $upstream ni $chain} {
      lappend chain $upstream
      set upstream [upstream_buffer [dict get $added $upstream] $added]
    }
    if {[llength $chain] > $longest_chain} {
      foreach member $chain {
        dict set chained $member 1
      }
    }
  }
  set chained [dict keys $chained]
  puts "setup repair added [dict size $added] buffers, [llength $chained] of them in chains over $longest_chain"

  # remove_buffers strips every buffer, the clock tree too, when given no names
  if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_design -slew_margin $::slew_margin
    set unbuffered [join [lsearch -all -inline -not [split $sequence ,] buffer] ,]
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -sequence $unbuffered
  }
  return [list [dict size $added] [llength $chained]]
}

proc upstream_buffer {inst added} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $added [[$iterm getInst] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
