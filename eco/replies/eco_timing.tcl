# SESSION
# The second round reads the extraction of the first round's routed layout and repairs setup and hold on the
# nets that the ECO touched, every other net and cell held.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set micron [$block getDbUnitsPerMicron]
puts "Release 1.5 ECO timing round start"
source $flow_dir/stage_timing.tcl

set handle [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $handle]] "\n"]
close $handle

proc connections {block} {
  set result [dict create]
  foreach net [$block getNets] {
    dict set result [$net getName] [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $result
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections_before [connections $block]

# HELD NETS AND CELLS
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getName] ni $touched && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set handle [open $::env(ECO_CELLS)]
set eco_cells [split [string trim [read $handle]] "\n"]
close $handle
# Start cells with a pin on a touched net stay free, since a buffer in front of a load reconnects its pin.
set touched_names [dict create]
foreach name $touched {
  dict set touched_names $name 1
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || [$inst getName] in $eco_cells} {
    continue
  }
  set on_touched 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $touched_names [[$iterm getNet] getName]]} {
      set on_touched 1
      break
    }
  }
  if {!$on_touched} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# REPAIR
# Hold is repaired with 0.1 ns in hand, as in the frozen ECO, because the route that follows moves wires.
# The test pins stay at 0 here, unlike the frozen ECO's round. The new data paths from the reset synchronizer's
# stage taps pass bypass muxes that take rst_smp_n in scan_mode, so with the test pins free the repair would
# time a path from the reset port to the sequencer's enables at the functional period. That path exists only in
# shift, at its 50 ns period, and no scan path is new.
source $flow_dir/global_route_setup.tcl
global_route -start_incremental
set ::env(HOLD_SLACK_MARGIN) 0.1
repair_timing_helper
foreach object $held {
  $object setDoNotTouch 0
}

# PLACES
set new {}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]]} {
    lappend new $inst
  }
}
set window_x [expr {round(10.0 * $micron)}]
set window_y [expr {round(11.4 * $micron)}]
set removed_fill [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach cell $new {
    set location [$cell getBBox]
    set x [expr {([$location xMin] + [$location xMax]) / 2}]
    set y [expr {([$location yMin] + [$location yMax]) / 2}]
    set reach [expr {$window_x + 2 * [[$cell getMaster] getWidth]}]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
      dict incr removed_fill [[$inst getMaster] getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "Release 1.5 ECO timing round: [llength $new] repair cells, fill removed by master: $removed_fill"

# TOUCHED NETS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    error "cell $name moved or resized"
  }
}
set connections_now [connections $block]
set handle [open $::env(ECO_TOUCHED_OUT) w]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $connections_before $name] || [dict get $connections_before $name] ne [dict get $connections_now $name]}]
  if {$changed || $name in $touched} {
    puts $handle $name
  }
  if {$changed} {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      error "the timing round changed clock trunk net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
close $handle
puts "Release 1.5 ECO timing round: nets to route: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_replies_timing_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/6_0_replies_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_replies.sdc
