# SESSION
# One corner and one mode a session. The reset pins' recovery and removal checks, the designed trees' depth and
# transition, and the delay from each launcher to its latest pin are read here.
foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
read_db $::env(RESET_DB)
set ::clock_tree_built 1
read_sdc $::env(RESET_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(RESET_SPEF)] && $::env(RESET_SPEF) ne ""} {
  read_spef $::env(RESET_SPEF)
} elseif {$::env(RESET_ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set report [open $::env(RESET_REPORT) w]
set failures {}
proc line {stream text} {
  puts $stream $text
  puts $text
}
line $report "Resets of [file tail $::env(RESET_DB)], corner $::env(RESET_CORNER), mode $::env(RESET_MODE)"
line $report ""

# RECOVERY AND REMOVAL
# Each domain's worst check on its registers' reset pins. A domain without one fails the report.
line $report [format "%-10s %-9s %9s  %s" clock check slack endpoint]
foreach clock {clk_smp clk_host} {
  set pins [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == RESET_B"]
  if {[llength $pins] == 0} {
    error "no register of $clock has a reset pin"
  }
  foreach {check delay} {recovery max removal min} {
    set ends [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set ends [lsearch -all -inline -not [lmap end $ends {expr {[$end check_role] eq $check ? $end : ""}}] ""]
    if {[llength $ends] == 0} {
      lappend failures "no $check check found on the reset pins of $clock"
      continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    line $report [format "%-10s %-9s %+9.3f  %s" $clock $check $slack [get_full_name [$end pin]]]
    dict set slacks $clock $check $slack
    if {$slack < 0} {
      lappend failures [format "%s %s slack %.3f ns" $clock $check $slack]
    }
  }
}
line $report ""

# TREES
# Every reset pin is traced back through buffers to the gate that drives its reset net. Pins tied high are
# left out. The depth is the number of buffers on the way, and the delay runs from the launcher's output to
# the latest pin of the domain.
set block [ord::get_db_block]
proc trace_pin {iterm} {
  set buffers 0
  set net [$iterm getNet]
  while {1} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" && [llength [$net getBTerms]] > 0} {
      return [list [$net getName] port $buffers]
    }
    if {$driver eq "NULL"} {
      error "[[$iterm getInst] getName]/RESET_B traces back to [$net getName], which has no driver"
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [list [$net getName] [[$driver getMaster] getName] $buffers]
    }
    incr buffers
    if {$buffers > 50} {
      error "[[$iterm getInst] getName]/RESET_B runs through more than 50 buffers"
    }
    set net [[$driver findITerm A] getNet]
  }
}
set trees [dict create]
set worst_slew 0.0
set worst_slew_pin ""
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lassign [trace_pin $iterm] root master buffers
  if {[string match sg13g2_tie* $master]} {
    continue
  }
  dict lappend trees $root $buffers
  set name "[$inst getName]/RESET_B"
  set slew [get_property [get_pins $name] slew_max]
  if {![string is double -strict $slew]} {
    error "no transition was found at $name"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
}
line $report [format "%-24s %6s %6s %6s" "reset net" pins "min" "max"]
dict for {root depths} $trees {
  set shallow [tcl::mathfunc::min {*}$depths]
  set deep [tcl::mathfunc::max {*}$depths]
  line $report [format "%-24s %6d %6d %6d" $root [llength $depths] $shallow $deep]
  if {[llength $depths] > 8 && $shallow != $deep} {
    lappend failures "reset net $root reaches its pins through $shallow to $deep buffers"
  }
}
line $report "(buffers between the net's gate and each reset pin)"
line $report [format "worst transition at a reset pin %.3f ns (%s), limit 0.9" $worst_slew $worst_slew_pin]
if {$worst_slew > 0.9} {
  lappend failures [format "transition %.3f ns at %s is over 0.9 ns" $worst_slew $worst_slew_pin]
}
foreach clock {clk_smp clk_host} {
  set pins [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == RESET_B"]
  set end [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} {
    lappend failures "no path reaches the reset pins of $clock"
    continue
  }
  set start [[$end path] start_path]
  set delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [$start arrival]}]]
  line $report [format "%-10s latest reset pin %.3f ns after %s" $clock $delay [get_full_name [$start pin]]]
}
line $report ""

# VERDICT
foreach failure $failures {
  line $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  error "[llength $failures] reset checks failed, see $::env(RESET_REPORT)"
}
