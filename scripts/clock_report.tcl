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
set clock clk_smp
set latencies [::clock_arrival::latencies {}]
if {![dict exists $latencies $clock]} {
  error "no propagated arrival of $clock was found at any register"
}
# A database without a tree still gives small arrivals, so sinks on the port's own net are refused. Antenna
# diodes on that net are no sinks.
set untreed 0
foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|inv|slgcp|antenna)} [[[$iterm getInst] getMaster] getName]]} {
    incr untreed
  }
}
if {$untreed > 0} {
  error "$clock drives $untreed pins with no tree between"
}
set arrivals {}
set register_arrivals {}
set macro_arrivals {}
dict for {pin corners} [dict get $latencies $clock] {
  if {[dict size $corners] != 1} {
    error "[get_full_name $pin] has arrivals at [dict size $corners] corners, where one was loaded"
  }
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  set name [get_full_name $pin]
  dict set arrivals $name $time
  if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
    dict set macro_arrivals $name $time
  } else {
    dict set register_arrivals $name $time
  }
}
if {[dict size $macro_arrivals] != 7} {
  error "found [dict size $macro_arrivals] SRAM clock pins on $clock, where the design has 7"
}
if {[dict size $register_arrivals] == 0} {
  error "found no register clocked by $clock"
}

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
line $report "PASS insertion delay, skew, LO register arrival and utilization"
close $report
