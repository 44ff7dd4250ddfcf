# SESSION
foreach name {READBACK_CORNER READBACK_TECH_LEF READBACK_CELL_LEF READBACK_LEF READBACK_LIBS READBACK_MODEL
              READBACK_CLOCK_REPORT READBACK_FLAT READBACK_WORK READBACK_REPORT} {
  if {![info exists ::env($name)]} {
    puts "READBACK MACRO FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(READBACK_CORNER)
# The clock root net's wire counts twice at the test top, once in the driver's delay into the model's lumped
# pin capacitance and once inside the model. That moves the ports timed from the clock edge at the pin (the
# LO ports) by 0.05 ns at the aged slow corner, hence the tolerance.
set tolerance [expr {[info exists ::env(READBACK_TOLERANCE)] ? $::env(READBACK_TOLERANCE) : 0.060}]
foreach path [concat $::env(READBACK_TECH_LEF) $::env(READBACK_CELL_LEF) $::env(READBACK_LEF) $::env(READBACK_LIBS) \
                $::env(READBACK_MODEL) $::env(READBACK_CLOCK_REPORT) $::env(READBACK_FLAT)] {
  if {![file isfile $path]} {
    puts "READBACK MACRO FAIL $corner: no file $path"
    exit 1
  }
}
set failures {}

# VIEWS
read_lef $::env(READBACK_TECH_LEF)
read_lef $::env(READBACK_CELL_LEF)
read_lef $::env(READBACK_LEF)
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(READBACK_MODEL)

# PINS
# Every signal pin of the abstract is a port of the timing model with the same direction, and the other way round.
set master [[ord::get_db] findMaster mrx_core]
if {$master eq "NULL"} {
  puts "READBACK MACRO FAIL $corner: the LEF has no macro mrx_core"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set model_cells [get_lib_cells -quiet */mrx_core]
if {[llength $model_cells] != 1} {
  puts "READBACK MACRO FAIL $corner: expected one Liberty cell mrx_core, found [llength $model_cells]"
  exit 1
}
set model_pins {}
foreach pin [get_lib_pins -of_objects $model_cells] {
  set name [get_name $pin]
  if {[regexp {^[^\[]+$} $name] && [dict exists $lef_pins "$name\[0\]"]} {
    continue
  }
  dict set model_pins $name [get_property $pin direction]
}
dict for {name direction} $lef_pins {
  if {![dict exists $model_pins $name]} {
    lappend failures "LEF pin $name is not in the Liberty model"
  } elseif {[dict get $model_pins $name] ne $direction} {
    lappend failures "$name is $direction in the LEF and [dict get $model_pins $name] in the Liberty model"
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $lef_pins $name]} {
    lappend failures "Liberty port $name is not a LEF pin"
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "READBACK MACRO FAIL $corner: $failure"
  }
  exit 1
}

# TEST TOP
# A top with one instance of the block and every pin wired to a port of its own.
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set bus_direction $bus $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set declarations {}
set connections {}
foreach name [lsort [dict keys $buses]] {
  set bits [dict get $buses $name]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $bus_direction $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set top [file join $::env(READBACK_WORK) mrx_top.v]
set target [open $top w]
puts $target "module mrx_top ([join [lsort [dict keys $buses]] {, }]);"
puts $target [join $declarations \n]
puts $target "  mrx_core u_core (\n[join $connections ,\n]\n  );"
puts $target "endmodule"
close $target
read_verilog $top
link_design mrx_top

# FLOORPLAN AND PLACEMENT
set margin 50.0
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
place_macro -macro_name u_core -location [list $margin $margin] -orientation R0 -exact
set instance [[ord::get_db_block] findInst u_core]
set box [$instance getBBox]
set placed [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
set expected [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
foreach got $placed want $expected {
  if {abs($got - $want) > 0.001} {
    lappend failures "u_core is placed at {$placed}, expected {$expected}"
    break
  }
}
if {[$instance getPlacementStatus] ni {PLACED FIRM LOCKED}} {
  lappend failures "u_core is [$instance getPlacementStatus] after place_macro"
}

# CONSTRAINTS
# The block's budgets restated at the test top. A mean budget counts from the clock at the block's pin plus the
# nominal arrival at the register that the hand-off SDC names for it. The models carry no OCV, so no derate is
# set and they are compared with the flat netlist's nominal timing.
set arrivals {}
set source [open $::env(READBACK_CLOCK_REPORT)]
foreach line [split [read $source] \n] {
  if {[regexp {^(\S+) reference register \S+ early [0-9.]+ late [0-9.]+ nominal ([0-9.]+) ns} $line -> clock nominal]} {
    dict set arrivals $clock $nominal
  }
}
close $source
create_clock -name clk_smp -period 8.51 [get_ports clk_smp]
create_clock -name clk_host -period 20.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source [file join [file dirname [info script]] readback_ports.tcl]
foreach {group ports direction clock reference largest smallest} $port_groups {
  set arrival 0.0
  set where [list -clock $clock]
  if {$reference eq "mean"} {
    if {![dict exists $arrivals $clock]} {
      puts "READBACK MACRO FAIL $corner: no reference arrival of $clock in $::env(READBACK_CLOCK_REPORT)"
      exit 1
    }
    set arrival [dict get $arrivals $clock]
    lappend where -reference_pin [get_pins u_core/$clock]
  }
  if {$direction eq "input"} {
    set_input_delay -max [expr {$largest + $arrival}] {*}$where [get_ports $ports]
    set_input_delay -min [expr {$smallest + $arrival}] {*}$where [get_ports $ports]
  } else {
    set_output_delay -max [expr {$largest - $arrival}] {*}$where [get_ports $ports]
    set_output_delay -min [expr {$smallest - $arrival}] {*}$where [get_ports $ports]
  }
}

# PORT TIMING
# Each group must meet its budget through the model and agree with the flat netlist's nominal slack at the same
# corner. The flat slack with OCV shows what the model leaves out.
set flat {}
set source [open $::env(READBACK_FLAT)]
foreach line [split [read $source] \n] {
  if {[regexp {^port (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> group setup hold nominal_setup nominal_hold]} {
    dict set flat $group [list $nominal_setup $nominal_hold $setup $hold]
  }
}
close $source
set report [open $::env(READBACK_REPORT) w]
puts $report "corner $corner: test top with u_core placed at {$placed}"
puts $report [format "%-14s %-5s %8s %8s %10s %8s" group check model flat difference "flat OCV"]
foreach {group ports direction clock reference largest smallest} $port_groups {
  if {![dict exists $flat $group]} {
    lappend failures "$group has no flat slack in $::env(READBACK_FLAT)"
    continue
  }
  lassign [dict get $flat $group] nominal_setup nominal_hold setup hold
  foreach side {max min} name {setup hold} flat_slack [list $nominal_setup $nominal_hold] ocv_slack [list $setup $hold] {
    set slack [group_slack $ports $direction $side]
    if {$slack eq "none" || $flat_slack eq "none"} {
      lappend failures "$group $name: model $slack, flat $flat_slack"
      continue
    }
    set line [format "%-14s %-5s %8.3f %8.3f %+10.3f %8.3f" $group $name $slack $flat_slack [expr {$slack - $flat_slack}] $ocv_slack]
    puts $report $line
    if {$slack < 0} {
      lappend failures "$group $name misses its budget through the model: $line"
    }
    if {abs($slack - $flat_slack) > $tolerance} {
      lappend failures "$group $name differs from the flat netlist by more than $tolerance ns: $line"
    }
  }
}
close $report

set source [open $::env(READBACK_REPORT)]
puts -nonewline [read $source]
close $source
foreach failure $failures {
  puts "READBACK MACRO FAIL $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "READBACK MACRO PASS $corner"
