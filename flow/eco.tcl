# SESSION
# Sign-off reads the slow corner with 12% more wire capacitance than the flow's extraction, so slew and
# capacitance are repaired 20% inside their limits here.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "$::env(ECO_DB) holds no routed net"
}
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# One extraction corner serves both timing corners, as in the final report.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# VIOLATIONS BEFORE
puts "ECO start"
source [file join [file dirname [info script]] stage_timing.tcl]
check_antennas

# PLACEMENT AND CONNECTIONS BEFORE
# Each instance's master and place, and each net's pins, are kept to find what the repair touched.
proc eco_instances {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc eco_connections {block} {
  set connections [dict create]
  foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    dict set connections [$net getName] $pins
  }
  return $connections
}
remove_fillers
set places_before [eco_instances $block]

# CLOCK STRUCTURE
# Trunk nets and every cell on them are never resized, buffered or moved here, so that the held trunk
# wires stay valid. Hold repair therefore stays on data pins and leaf nets.
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] == 0} {
  error "$::env(ECO_DB) has no clock trunk net"
}
set structure_cells [dict create]
foreach net $trunk_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    dict set structure_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
dict for {name inst} $structure_cells {
  $inst setDoNotTouch 1
}
puts "ECO clock structure: [llength $trunk_nets] trunk nets and [dict size $structure_cells] cells held"
set connections_before [eco_connections $block]

# REPAIR ON EXTRACTED PARASITICS
# The test pin nets are released for the electrical repair, as after the tree, and then held low again as the
# functional SDC holds them. Reading the SDC a second time would replace port delays that have a reference
# pin, which OpenSTA does not survive.
# The global router gets the layer ranges and adjustments of the flow, so that its incremental run sees the
# same capacity and reroutes only the nets that the repair touched.
source [file join [file dirname [info script]] global_route_setup.tcl]
global_route -start_incremental
source [file join [file dirname [info script]] release_test_pins.tcl]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# WEAK DRIVERS ON LONG ROUTES
# The resizer plans its repairs on placement estimates, and a route that detours round the macros can be twice
# as long: a scan flop drove 146 fF at 0.95 ns on the extraction and was left alone. Every register or small
# cell whose net still reads over 80% of the slew limit on the extraction gets a buf_8 beside it. The limit is
# lowered for the query only.
set_max_transition 0.72 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition 0.9 [current_design]
set weak_nets [dict create]
foreach line [split $slew_report "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  regexp {^\s*(\S+)} $line -> name
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && ![$master isBlock] && [$master getName] ni {sg13g2_buf_8 sg13g2_buf_16}} {
      dict set weak_nets [$net getName] [$iterm getInst]
    }
  }
}
set weak_buffers 0
dict for {name inst} $weak_nets {
  set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -location $location \
    -buffer_name weak_drive_$weak_buffers -net_name weak_drive_net_$weak_buffers
  incr weak_buffers
}
puts "ECO weak drivers buffered: $weak_buffers"

# Hold is repaired with 0.1 ns in hand, because the later steps move wires that the extraction does not see
# again: an SRAM data input lost 0.06 ns of hold to a rerouted neighbour with 0.05 ns of margin.
set ::env(HOLD_SLACK_MARGIN) 0.1
repair_timing_helper

# SRAM OUTPUTS
# The capture logic of a read word can sit a few hundred microns from the macro's pins, which loads the pins
# over their 64 fF limit. Each output that reaches farther than 40 um gets a buffer just outside the halo in
# front of its pin, unless an earlier round gave it one.
set halo [expr {round(22.0 * [$block getDbUnitsPerMicron])}]
set reach [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} {
        lappend loads $load
      }
    }
    if {[llength $loads] == 1 && [string match *sram_out_* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set far 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set location [[$load getInst] getLocation]
        set far [expr {max($far, abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y))}]
      }
    }
    if {$far <= $reach} {
      continue
    }
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $halo}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    set name [$net getName]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_out_$sram_buffers -net_name sram_out_net_$sram_buffers
    incr sram_buffers
  }
}
puts "ECO SRAM output buffers: $sram_buffers"

# REPAIR ON ESTIMATES
# The resizer has no extraction for the nets it makes, and took them as wireless: one buffer then drove loads
# a millimetre apart. Every net is estimated from placement for a second electrical repair, which sees the new
# nets too. The estimate reads about half the extracted slew on long nets behind small buffers, so this repair
# works 40% inside the slew limit. Timing is not repaired again here, because the estimate gives the clock tree
# the platform's wire model and shows about 900 hold misses that the extraction does not have.
set ::env(SLEW_MARGIN) 40
estimate_parasitics -placement
source [file join [file dirname [info script]] release_test_pins.tcl]
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO cells kept in place: [llength $locked] of [llength [$block getInsts]]"

# TOUCHED NETS
# A net whose pins changed or whose cells moved or were resized loses its wires and is routed again. A trunk
# net must be untouched.
set places_after [eco_instances $block]
set moved [dict create]
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $connections_before $name]}]
  if {!$touched} {
    set pins [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set touched [expr {$pins ne [dict get $connections_before $name]}]
  }
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && $net in $trunk_nets} {
    error "the ECO changed clock trunk net $name"
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO cells added or changed: [dict size $moved], nets rerouted: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# The detailed route runs in sessions of its own with the trunks held, as in the route stage.
foreach net $trunk_nets {
  $net setDoNotTouch 0
}
dict for {name inst} $structure_cells {
  $inst setDoNotTouch 0
}
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
