# SESSION
# Only the aged slow views are read, so every arrival below belongs to that corner.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set report [open $::env(CLOCK_REPORT) w]
set failures {}
proc line {stream text} {
  puts $stream $text
  puts $text
}
line $report "Clock tree of [file tail $::env(CLOCK_DB)] at the aged slow corner"
line $report ""

# SINK ARRIVALS
# Arrivals are taken midway between the early and late clock paths, as sdc.tcl takes them for port
# budgets. Its skip list is left empty, so the SRAM clock pins count as sinks here.
set latencies [::clock_arrival::latencies {}]
foreach clock {clk_smp clk_host} {
  if {![dict exists $latencies $clock]} {
    error "no propagated arrival of $clock was found at any register"
  }
}
# A database without a tree still gives small arrivals, so sinks on the port's own net are refused. Antenna
# diodes on that net are no sinks.
foreach clock {clk_smp clk_host} {
  set untreed 0
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv|slgcp|antenna)} [[[$iterm getInst] getMaster] getName]]} {
      incr untreed
    }
  }
  if {$untreed > 0} {
    error "$clock drives $untreed pins with no tree between"
  }
}
set arrivals {}
set register_arrivals {}
set macro_arrivals {}
set host_arrivals {}
set sink_pins {}
foreach clock {clk_smp clk_host} {
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict size $corners] != 1} {
      error "[get_full_name $pin] has arrivals at [dict size $corners] corners, where one was loaded"
    }
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set name [get_full_name $pin]
    dict set sink_pins $name [list $clock [sta::sta_to_db_pin $pin]]
    if {$clock eq "clk_host"} {
      dict set host_arrivals $name $time
      continue
    }
    dict set arrivals $name $time
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      dict set macro_arrivals $name $time
    } else {
      dict set register_arrivals $name $time
    }
  }
}
if {[dict size $macro_arrivals] != 7} {
  error "found [dict size $macro_arrivals] SRAM clock pins on clk_smp, where the design has 7"
}
if {[dict size $register_arrivals] == 0} {
  error "found no register clocked by clk_smp"
}

# STAGES FROM THE PORTS
# Each sink's clock pin is followed back net by net to its port. Buffers, inverters and clock gates are the
# stages. Any other cell, a net without exactly one driver, a loop or a walk past 30 cells stops the report.
proc port_stages {iterm port sink} {
  set count 0
  set gated 0
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "the clock walk from $sink stops at [[$iterm getInst] getName], whose clock input has no net"
    }
    set ports {}
    foreach term [$net getBTerms] {
      if {[$term getIoType] ne "OUTPUT"} {
        lappend ports [$term getName]
      }
    }
    set drivers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers $term
      }
    }
    set driver_count [expr {[llength $ports] + [llength $drivers]}]
    if {$driver_count != 1} {
      error "the clock walk from $sink stops at the net [$net getName], which has $driver_count drivers"
    }
    if {[llength $ports] == 1} {
      if {[lindex $ports 0] ne $port} {
        error "the clock walk from $sink reaches the port [lindex $ports 0], not $port"
      }
      return [list $count $gated]
    }
    set cell [[lindex $drivers 0] getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      set gated 1
      set input CLK
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set input A
    } else {
      error "the clock walk from $sink reaches [$cell getName] ($master), which is no buffer, inverter or clock gate"
    }
    if {[$cell getName] in $cells} {
      error "the clock walk from $sink runs in a loop through [$cell getName]"
    }
    lappend cells [$cell getName]
    incr count
    if {$count > 30} {
      error "the clock walk from $sink passes more than 30 cells without reaching $port"
    }
    set iterm [$cell findITerm $input]
    if {$iterm eq "NULL"} {
      error "the clock walk from $sink finds no pin $input on [$cell getName] ($master)"
    }
  }
}
set stages {}
dict for {name entry} $sink_pins {
  lassign $entry clock iterm
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "$name has no pin in the database"
  }
  dict set stages $name [port_stages $iterm $clock $name]
}

# LEFT-OUT SINKS
# CLOCK_EXCLUDE holds instance-name glob patterns. Each is matched against the name as stored and against
# the name without its bus escapes, so that u_smp_reset/sync_chain\[7\]* finds sync_chain[7].
set patterns {}
if {[info exists ::env(CLOCK_EXCLUDE)]} {
  set patterns [regexp -all -inline {\S+} $::env(CLOCK_EXCLUDE)]
}
set excluded {}
foreach pattern $patterns {
  set matched 0
  dict for {name entry} $sink_pins {
    set instance [[[lindex $entry 1] getInst] getName]
    set plain [regsub -all {\\([][])} $instance {\1}]
    if {[string match $pattern $instance] || [string match $pattern $plain]} {
      dict set excluded $name [lindex $entry 0]
      incr matched
    }
  }
  if {$matched == 0} {
    error "CLOCK_EXCLUDE pattern $pattern matches no clock sink"
  }
}
if {[dict size $excluded] == 0} {
  line $report "left out: no sink, as CLOCK_EXCLUDE names no pattern"
} else {
  line $report [format "%-60s %-8s %8s %6s" "left out by CLOCK_EXCLUDE" clock ns stages]
  foreach name [lsort [dict keys $excluded]] {
    set clock [dict get $excluded $name]
    set time [dict get [expr {$clock eq "clk_host" ? $host_arrivals : $arrivals}] $name]
    line $report [format "%-60s %-8s %8.3f %6d" $name $clock $time [lindex [dict get $stages $name] 0]]
    foreach table {arrivals register_arrivals macro_arrivals host_arrivals} {
      set $table [dict remove [set $table] $name]
    }
  }
  if {[dict size $register_arrivals] == 0 || [dict size $host_arrivals] == 0} {
    error "CLOCK_EXCLUDE leaves every register of a clock out"
  }
}
line $report ""

# INSERTION DELAY AND SKEW
set times [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set skew [expr {$latest - $earliest}]
set register_times [dict values $register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
foreach {name value} [list latest $latest earliest $earliest mean $mean] {
  if {![string is double -strict $value]} {
    error "the $name arrival could not be read ($value)"
  }
}
set latest_pin [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
set earliest_pin [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
line $report [format "%-34s %8s %8s" figure ns target]
line $report [format "%-34s %8.3f %8s" "insertion delay (latest sink)" $latest "<= 2.7"]
line $report [format "%-34s %8.3f %8s" "earliest sink" $earliest ""]
line $report [format "%-34s %8.3f %8s" "skew" $skew "<= 0.6"]
line $report [format "%-34s %8.3f %8s" "mean register arrival" $mean ""]
line $report [format "%-34s %8d" "sinks (registers and SRAMs)" [dict size $arrivals]]
line $report "latest sink   $latest_pin"
line $report "earliest sink $earliest_pin"
if {$latest > 2.7} {
  lappend failures [format "insertion delay %.3f ns is over 2.7 ns" $latest]
}
if {$skew > 0.6} {
  lappend failures [format "skew %.3f ns is over 0.6 ns" $skew]
}
# The plan moves clk_smp to the middle of the south edge when the first tree needs more than 2.5 ns.
if {$latest > 2.5} {
  line $report [format "note: insertion delay %.3f ns is over 2.5 ns, the limit for the west-edge clock pin" $latest]
}
line $report ""

# SRAM CLOCK PINS
line $report [format "%-40s %8s %8s" "SRAM clock pin" ns "to mean"]
foreach name [lsort [dict keys $macro_arrivals]] {
  set time [dict get $macro_arrivals $name]
  line $report [format "%-40s %8.3f %+8.3f" $name $time [expr {$time - $mean}]]
}
line $report ""

# LO OUTPUT REGISTERS
# These must be clocked at or before the mean arrival and at most 0.5 ns ahead of it.
set lo_registers {}
foreach pin [get_fanin -to [get_ports {lo_tune_in[*] lo_tune_lo[*] lo_ratio_n[*] lo_ratio_m[*] lo_strobe}] -startpoints_only -flat] {
  foreach clock_pin [get_pins -of_objects [$pin instance]] {
    set name [get_full_name $clock_pin]
    if {[dict exists $register_arrivals $name]} {
      dict set lo_registers $name [dict get $register_arrivals $name]
    }
  }
}
if {[dict size $lo_registers] == 0} {
  error "found no register driving the LO outputs"
}
set lo_times [dict values $lo_registers]
set lo_latest [expr {[tcl::mathfunc::max {*}$lo_times] - $mean}]
set lo_earliest [expr {[tcl::mathfunc::min {*}$lo_times] - $mean}]
line $report [format "%-34s %8d" "LO output registers" [dict size $lo_registers]]
line $report [format "%-34s %+8.3f %8s" "latest LO register to mean" $lo_latest "<= 0"]
line $report [format "%-34s %+8.3f %8s" "earliest LO register to mean" $lo_earliest ">= -0.5"]
if {$lo_latest > 0.0} {
  lappend failures [format "an LO output register is clocked %.3f ns after the mean" $lo_latest]
}
if {$lo_earliest < -0.5} {
  lappend failures [format "an LO output register is clocked %.3f ns before the mean" [expr {-$lo_earliest}]]
}
line $report ""

# STAGE COUNT
# Every clk_smp sink but the LO registers has one stage count from the port, a gated register counting its
# gate as one stage. The LO registers may have fewer, and every clk_host sink has one count of its own.
# The registers that capture lo_lock and lo_step_ack stand in the LO corner with the output registers and
# share their early clock, so they are counted as LO registers too.
set lo_inputs {}
foreach pin [get_fanout -from [get_ports {lo_lock lo_step_ack}] -endpoints_only -flat] {
  foreach clock_pin [get_pins -of_objects [$pin instance]] {
    set name [get_full_name $clock_pin]
    if {[dict exists $register_arrivals $name]} {
      dict set lo_inputs $name 1
    }
  }
}
if {[dict size $lo_inputs] == 0} {
  error "found no register capturing the LO inputs"
}
set smp_classes {"clk_smp free registers" "clk_smp gated registers" "SRAM clock pins"}
set host_classes {"clk_host free registers" "clk_host gated registers"}
set lo_classes {"LO output registers" "LO input registers"}
set members {}
foreach class [concat $smp_classes $lo_classes $host_classes] {
  dict set members $class {}
}
foreach name [dict keys $macro_arrivals] {
  dict lappend members "SRAM clock pins" $name
}
foreach name [dict keys $register_arrivals] {
  if {[dict exists $lo_registers $name]} {
    dict lappend members "LO output registers" $name
  } elseif {[dict exists $lo_inputs $name]} {
    dict lappend members "LO input registers" $name
  } elseif {[lindex [dict get $stages $name] 1]} {
    dict lappend members "clk_smp gated registers" $name
  } else {
    dict lappend members "clk_smp free registers" $name
  }
}
foreach name [dict keys $host_arrivals] {
  dict lappend members [expr {[lindex [dict get $stages $name] 1] ? "clk_host gated registers" : "clk_host free registers"}] $name
}

# {class {count {pins}}} and the count that most sinks of a group of classes share
set by_count {}
dict for {class names} $members {
  set counts {}
  foreach name [lsort $names] {
    dict lappend counts [lindex [dict get $stages $name] 0] $name
  }
  dict set by_count $class $counts
}
proc common_count {by_count classes} {
  set totals {}
  foreach class $classes {
    dict for {count names} [dict get $by_count $class] {
      dict incr totals $count [llength $names]
    }
  }
  if {[dict size $totals] == 0} {
    error "no sink is left in [join $classes {, }]"
  }
  return [lindex [lsort -integer -stride 2 -index 1 -decreasing [lsort -integer -stride 2 -index 0 $totals]] 0]
}
set smp_count [common_count $by_count $smp_classes]
set host_count [common_count $by_count $host_classes]

line $report [format "%-34s %8s %8s %8s  %s" "stages from port to sink" sinks fewest most "stages (sinks)"]
dict for {class counts} $by_count {
  if {[dict size $counts] == 0} {
    line $report [format "%-34s %8d %8s %8s" $class 0 - -]
    continue
  }
  set numbers [lsort -integer [dict keys $counts]]
  set spread [join [lmap count $numbers {format "%d (%d)" $count [llength [dict get $counts $count]]}] ", "]
  line $report [format "%-34s %8d %8d %8d  %s" $class [llength [dict get $members $class]] \
    [lindex $numbers 0] [lindex $numbers end] $spread]
}

proc counted_pins {number} {
  return [expr {$number == 1 ? "1 pin" : "$number pins"}]
}
set odd_sinks {}
foreach {classes clock common} [list $smp_classes clk_smp $smp_count $host_classes clk_host $host_count] {
  foreach class $classes {
    dict for {count names} [dict get $by_count $class] {
      if {$count != $common} {
        lappend failures "$class: [counted_pins [llength $names]] at $count stages, where the other $clock sinks have\
          $common (e.g. [lindex $names 0])"
        lappend odd_sinks {*}[lmap name $names {list $name $count}]
      }
    }
  }
}
foreach class $lo_classes {
  dict for {count names} [dict get $by_count $class] {
    if {$count > $smp_count} {
      lappend failures "$class: [counted_pins [llength $names]] at $count stages, more than the $smp_count of the\
        other clk_smp sinks (e.g. [lindex $names 0])"
      lappend odd_sinks {*}[lmap name $names {list $name $count}]
    }
  }
}

# The first 20 sinks off their count are listed by name.
foreach entry [lrange $odd_sinks 0 19] {
  line $report [format "off the count  %-60s %6d" {*}$entry]
}
if {[llength $odd_sinks] > 20} {
  line $report "off the count  [expr {[llength $odd_sinks] - 20}] more sinks"
}
line $report ""

# GATED AGAINST FREE REGISTERS
set class_means {}
line $report [format "%-34s %8s %8s %8s %8s" "clk_smp arrival" sinks min mean max]
foreach class {"clk_smp free registers" "clk_smp gated registers"} {
  set names [dict get $members $class]
  if {[llength $names] == 0} {
    error "no sink is left among the $class"
  }
  set class_times [lmap name $names {dict get $register_arrivals $name}]
  set class_mean [expr {[tcl::mathop::+ {*}$class_times] / [llength $class_times]}]
  dict set class_means $class $class_mean
  line $report [format "%-34s %8d %8.3f %8.3f %8.3f" $class [llength $names] [tcl::mathfunc::min {*}$class_times] \
    $class_mean [tcl::mathfunc::max {*}$class_times]]
}
line $report [format "%-34s %8s %8s %+8.3f" "gated mean minus free mean" "" "" \
  [expr {[dict get $class_means "clk_smp gated registers"] - [dict get $class_means "clk_smp free registers"]}]]
line $report ""

# UTILIZATION AT THE FLOORPLAN
# Synthesized standard cells without the mapper's buffers, which the floorplan step removes, plus the SRAMs,
# over the core.
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(SYNTH_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$cell_area <= 0 || $macro_area <= 0 || $core_area <= 0} {
  error "utilization could not be read: cells $cell_area, macros $macro_area, core $core_area um2"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
line $report [format "%-34s %8.1f um2" "synthesized cells" $cell_area]
line $report [format "%-34s %8.1f um2" "SRAMs" $macro_area]
line $report [format "%-34s %8.1f um2" "core" $core_area]
line $report [format "%-34s %8.2f %% %s" "utilization at the floorplan" $utilization "(52 +- 0.5)"]
if {abs($utilization - 52.0) > 0.5} {
  lappend failures [format "utilization at the floorplan is %.2f%%, where 52%% is planned" $utilization]
}
line $report ""

# VERDICT
foreach failure $failures {
  line $report "FAIL $failure"
}
if {[llength $failures]} {
  close $report
  error "[llength $failures] clock or floorplan targets missed, see $::env(CLOCK_REPORT)"
}
line $report "PASS insertion delay, skew, LO register arrival, stage count and utilization"
close $report
