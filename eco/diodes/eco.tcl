# RELEASE 1.6: ANTENNA DIODES AT THE SRAMS
# The router's antenna check judges the routed wires against the LEFs' pin areas and reads no layout inside an
# SRAM: neither the wire from a pin to its gate, which by the LEF alone reaches 69 of the limit's 200 at an
# address pin, nor where the SRAM's own drivers join their pins. A gate is protected by a diode or a drain only
# on the layers whose etch has joined the two. Each net that joins an SRAM pin therefore gets an
# sg13g2_antennanp of its own: beside each driven SRAM input, just outside the halo in front of the pin, and
# beside each gate that an SRAM output drives. A diode so placed is joined to its gate on the lowest layers of
# the net, however the net is routed. An SRAM input held by a tie cell of its own is left out: the flow placed
# that tie cell beside the pin, and its drain protects the pin as a diode there would.
# No start cell moves or changes size; the nets that gain a diode are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set micron [$block getDbUnitsPerMicron]
set stem $::env(ECO_STEM)
puts "Release 1.6 ECO start"
source $flow_dir/stage_timing.tcl

proc eco_instances {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc eco_connections {block} {
  set result [dict create]
  foreach net [$block getNets] {
    dict set result [$net getName] [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $result
}
set places_before [eco_instances $block]
set connections_before [eco_connections $block]
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets $net
  }
}

proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}
proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "no sg13g2_antennanp in the libraries"
}

# TARGETS
# A target is a pin that gets a diode, with the place where the diode should stand: for an SRAM input, the
# pin's column just outside the halo on the pin's side; for a gate, the gate's own place. A tied SRAM input is
# left out only where its tie cell drives that pin alone and stands within 60 um of it.
set halo [expr {round(22.0 * $micron)}]
set tie_reach [expr {round(60.0 * $micron)}]
set targets {}
set tied 0
set macro_inputs 0
set driven_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [driver_of $net]
      set pin [$iterm getBBox]
      if {$driver ne "NULL" && [is_tie [$driver getInst]] && [llength [$net getITerms]] == 2} {
        lassign [[$driver getInst] getLocation] tx ty
        if {abs($tx - [$pin xCenter]) + abs($ty - [$pin yCenter]) <= $tie_reach} {
          incr tied
          continue
        }
      }
      set x [$pin xCenter]
      if {[$pin yCenter] - [$box yMin] < [$box yMax] - [$pin yCenter]} {
        set y [expr {[$box yMin] - $halo - [$diode_master getHeight]}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      lappend targets [list $iterm $net $x $y]
      incr macro_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock] || [is_diode [$load getInst]]} {
          continue
        }
        set box_load [[$load getInst] getBBox]
        lappend targets [list $load $net [expr {([$box_load xMin] + [$box_load xMax]) / 2}] [$box_load yMin]]
        incr driven_gates
      }
    }
  }
}
set with_diode 0
foreach target $targets {
  foreach iterm [[lindex $target 1] getITerms] {
    if {[is_diode [$iterm getInst]]} {
      incr with_diode
      break
    }
  }
}
puts "Release 1.6 ECO: $macro_inputs driven SRAM inputs, $driven_gates gates on SRAM outputs, $tied SRAM inputs held by tie cells"
puts "Release 1.6 ECO: $with_diode of the target nets carry a diode of the router's repair already"

# DIODES
source $flow_dir/global_route_setup.tcl
global_route -start_incremental
set width [$diode_master getWidth]
set new_insts {}
set places [dict create]
set count 0
foreach target $targets {
  lassign $target iterm net x y
  if {$net in $trunk_nets} {
    error "an SRAM pin is on clock trunk net [$net getName]"
  }
  set name eco_diode_$count
  incr count
  set diode [odb::dbInst_create $block $diode_master $name]
  set x0 [expr {$x - $width / 2}]
  $diode setLocation $x0 $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend new_insts $diode
  dict set places $name [list $x0 $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
puts "Release 1.6 ECO: [llength $new_insts] diodes"

# FILL
# Every filler cell is taken out, so that the diodes find the free sites nearest their targets; the finish
# fills the rows again.
set removed_fill 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "Release 1.6 ECO: $removed_fill filler cells taken out"

# LEGALIZATION
# Every cell of the start is locked, so that only the diodes move.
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
global_connect

# DISTANCES
# Each diode's distance from its target, and the list of those farther than 10 um.
set handle [open $::env(REPORTS_DIR)/${stem}_diodes.rpt w]
puts $handle "diode target_pin target_x target_y placed_x placed_y distance_um"
set largest 0
set far 0
set total 0
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] tx ty pin
  lassign [$inst getLocation] px py
  set d [expr {(abs($px - $tx) + abs($py - $ty)) / double($micron)}]
  set largest [expr {max($largest, $d)}]
  set total [expr {$total + $d}]
  if {$d > 10.0} {
    incr far
  }
  puts $handle [format "%s %s %.2f %.2f %.2f %.2f %.2f" [$inst getName] $pin [expr {$tx / double($micron)}] \
    [expr {$ty / double($micron)}] [expr {$px / double($micron)}] [expr {$py / double($micron)}] $d]
}
close $handle
puts [format "Release 1.6 ECO: diodes legalized, largest move %.1f um, mean %.1f um, %d farther than 10 um" \
  $largest [expr {[llength $new_insts] ? $total / [llength $new_insts] : 0}] $far]

# START CELLS
set places_after [eco_instances $block]
set moved {}
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [dict get $places_before $name] ne $place} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "start cells moved or resized: [lrange $moved 0 9]"
}

# NETS TO ROUTE
# Every net that gained a diode is routed again from the start.
set connections_now [eco_connections $block]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq [dict get $connections_now $name]} {
    continue
  }
  if {$net in $trunk_nets} {
    error "the ECO changed clock trunk net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Release 1.6 ECO: nets to route: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt

set handle [open $::env(RESULTS_DIR)/${stem}_cells.txt w]
foreach inst $new_insts {
  puts $handle [$inst getName]
}
close $handle
set handle [open $::env(RESULTS_DIR)/${stem}_touched.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $connections_before $name] || [dict get $connections_before $name] ne [dict get $connections_now $name])} {
    puts $handle $name
  }
}
close $handle
estimate_parasitics -global_routing
puts "Release 1.6 ECO after global route"
source $flow_dir/stage_timing.tcl
orfs_write_db $::env(RESULTS_DIR)/${stem}_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/${stem}.sdc
