# CORNER
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# write_timing_model counts the delay of each input's driving cell into the arcs, and the clock ports' driver
# into every clock-to-output and check arc. The model is therefore written from the functional hand-off SDC
# with its set_driving_cell lines removed, at the pin slews that those drivers gave, and the chip times its
# own drivers.
set source [open $::env(VIEWS_SDC)]
set lines [split [read $source] \n]
close $source
set undriven [file join $::env(VIEWS_WORK) [file rootname [file tail $::env(VIEWS_LIB)]]_undriven.sdc]
set target [open $undriven w]
puts $target [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] \n]
close $target
read_sdc $undriven
read_sdc $::env(VIEWS_SLEWS)

# TIMING MODEL
# write_timing_model sets the derates aside while it works, so the arcs are nominal and carry no OCV, and the
# clock-to-output arcs are the late ones for hold as well.
set model [file join $::env(VIEWS_WORK) [file tail $::env(VIEWS_LIB)]]
write_timing_model -library_name mrx_core_$::env(VIEWS_CORNER) -cell_name mrx_core $model

# SUPPLY PINS AND AREA
# The model writes VDD and VSS as signal inputs and gives the cell area, not the outline. The supplies become
# pg_pin groups on a voltage map at the corner's voltage, so that no tool times them, and the area is the outline.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline_area [expr {[$die dx] * double([$die dy]) / ($micron * $micron)}]
set source [open $model]
set text [read $source]
close $source
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$model has no nominal voltage"
}
set fixed 0
foreach {net type} {VDD primary_power VSS primary_ground} {
  incr fixed [regsub "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text \
    "pg_pin(\"$net\") \{\n      voltage_name : $net;\n      pg_type : $type;\n    \}" text]
}
if {$fixed != 2} {
  error "$model: found $fixed of the two supply pins"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
regsub {area : [0-9.]+} $text [format "area : %.3f;" $outline_area] text
set target [open $::env(VIEWS_LIB) w]
puts -nonewline $target $text
close $target

# CLOCK ARRIVAL
# Arrivals count from the block's clock pin. The mean is taken over the registers' clock pins as the port
# budgets take it. A mean budget is timed from the register that the SDC names for it, late for input setup
# and output hold and early otherwise, and the nominal figures are the ones that the models match.
source /opt/signoff/sdc.tcl
set references {}
foreach line $lines {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
set arrivals {}
foreach clock {clk_smp clk_host} {
  dict set arrivals $clock mean [mean_clock_arrival $clock]
  foreach pin [dict keys [dict get $references $clock]] {
    dict set arrivals $clock $pin [list [get_property [get_pins $pin] arrival_min_rise] \
      [get_property [get_pins $pin] arrival_max_rise]]
  }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set report [open $::env(VIEWS_CLOCK_REPORT) w]
puts $report "corner $::env(VIEWS_CORNER)"
dict for {clock figures} $arrivals {
  puts $report [format "%s mean register arrival %.3f ns" $clock [dict get $figures mean]]
  dict for {pin range} [dict remove $figures mean] {
    puts $report [format "%s reference register %s early %.3f late %.3f nominal %.3f ns" $clock $pin {*}$range \
      [get_property [get_pins $pin] arrival_max_rise]]
  }
}
puts $report "nominal register latencies, without OCV"
close $report
report_clock_latency -digits 3 >> $::env(VIEWS_CLOCK_REPORT)
