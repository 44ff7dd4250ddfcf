# SESSION
foreach name {READBACK_MODE READBACK_CORNER READBACK_LIBS READBACK_NETLIST READBACK_SPEF READBACK_SDC READBACK_SIGNOFF READBACK_REPORT} {
  if {![info exists ::env($name)]} {
    puts "READBACK STA FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set tolerance [expr {[info exists ::env(READBACK_TOLERANCE)] ? $::env(READBACK_TOLERANCE) : 0.010}]
foreach path [concat $::env(READBACK_LIBS) $::env(READBACK_NETLIST) $::env(READBACK_SPEF) $::env(READBACK_SDC)] {
  if {![file isfile $path]} {
    puts "READBACK STA FAIL $mode $corner: no file $path"
    exit 1
  }
}

# SIGN-OFF FIGURES
# The worst slack over every path group of the sign-off run's setup and hold reports for this mode and corner.
proc report_worst {path} {
  if {![file isfile $path]} {
    return ""
  }
  set source [open $path]
  set worst ""
  foreach line [split [read $source] \n] {
    if {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $source
  return $worst
}
set signoff_dir [file join $::env(READBACK_SIGNOFF) $mode $corner]
set reference [dict create setup [report_worst $signoff_dir/setup.rpt] hold [report_worst $signoff_dir/hold.rpt]]
dict for {side value} $reference {
  if {$value eq ""} {
    puts "READBACK STA FAIL $mode $corner: no $side figure in $signoff_dir"
    exit 1
  }
}

# DESIGN
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design mrx_core
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

# WORST SLACK
set measured [dict create setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]]
set report [open $::env(READBACK_REPORT) w]
set failed 0
foreach side {setup hold} {
  set ours [expr {[dict get $measured $side] * 1e9}]
  set theirs [dict get $reference $side]
  set verdict [expr {abs($ours - $theirs) <= $tolerance ? "agrees within" : "differs by more than"}]
  if {$verdict ne "agrees within"} {
    set failed 1
  }
  puts $report [format "%s %s %s %.4f ns, sign-off %.4f ns, %s %.3f ns" $mode $corner $side $ours $theirs $verdict $tolerance]
}

# PORT SLACK
# The worst slack at each port group, with the SDC's derates and then without them, for the comparison with
# the timing models, which carry no OCV.
source [file join [file dirname [info script]] readback_ports.tcl]
if {$mode eq "func"} {
  set slacks {}
  foreach {group ports direction clock reference largest smallest} $port_groups {
    dict set slacks $group [list [group_slack $ports $direction max] [group_slack $ports $direction min]]
  }
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach {group ports direction clock reference largest smallest} $port_groups {
    puts $report "port $group [dict get $slacks $group] [group_slack $ports $direction max] [group_slack $ports $direction min]"
  }
}
close $report

set source [open $::env(READBACK_REPORT)]
puts -nonewline [read $source]
close $source
if {$failed} {
  puts "READBACK STA FAIL $mode $corner: worst slack differs from the sign-off run by more than $tolerance ns"
  exit 1
}
puts "READBACK STA PASS $mode $corner"
