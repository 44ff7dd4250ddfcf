source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_wire.tcl]
source [file join [file dirname [info script]] tree_skeleton.tcl]

# CLOCK PORTS
# Each clock port moves to Metal5 where it stands, on a Metal5 track, so that the trunk route reaches it
# within the trunk layers.
foreach port {clk_smp clk_host} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {[$box xCenter] < [[$block getDieArea] xCenter] ? 0.4 : [to_um [[$block getDieArea] xMax]] - 0.4}]
  set y [expr {round([to_um [$box yCenter]] / 0.42) * 0.42}]
  place_pin -pin_name $port -layer Metal5 -location [list $x $y] -pin_size {0.8 0.4} -force_to_die_boundary
}

source [file join [file dirname [info script]] reset_tree.tcl]

# SINKS
# Registers, SRAM clock pins and clock gates on a clock port's net. A gate's own registers are listed with it.
proc port_sinks {port} {
  set registers {}
  set macros {}
  set gates {}
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend macros $iterm
    } elseif {[string match *lgcp* [$master getName]]} {
      set gated {}
      foreach load [[output_net [$iterm getInst]] getITerms] {
        if {[$load isInputSignal]} {
          lappend gated [pin_load $load]
        }
      }
      lappend gates [list [$iterm getInst] $gated]
    } else {
      lappend registers [pin_load $iterm]
    }
  }
  return [list $registers $macros $gates]
}
lassign [port_sinks clk_smp] registers macro_pins gates
lassign [port_sinks clk_host] host_registers host_macro_pins host_gates
if {[llength $host_macro_pins] > 0} {
  error "clk_host reaches [llength $host_macro_pins] macro clock pins"
}

# The LO registers are the ones fixed in the north-east corner at floorplan.
set lo_registers {}
set free_registers {}
foreach load $registers {
  if {[[[lindex $load 2] getInst] getPlacementStatus] in {FIRM LOCKED FIXED}} {
    lappend lo_registers $load
  } else {
    lappend free_registers $load
  }
}
puts "Clock sinks: clk_smp [llength $free_registers] registers, [llength $lo_registers] LO registers,\
  [llength $macro_pins] SRAM clock pins, [llength $gates] gates; clk_host [llength $host_registers] registers,\
  [llength $host_gates] gates"

# Each SRAM clock pin has a final buffer of its own in front of the pin, just outside the halo.
set macro_finals {}
foreach iterm $macro_pins {
  set box [[$iterm getInst] getBBox]
  lassign [pin_load $iterm] x y
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $halo - [um 3.0]}]
  } else {
    set y [expr {[$box yMax] + $halo + [um 3.0]}]
  }
  set final [tree_cell sg13g2_buf_4 ctree_final_[dict get $final_count clock] $x $y 7]
  attach $final [list [pin_load $iterm]]
  lappend macro_finals [cell_load $final]
  dict incr final_count clock
}

# Every free register and SRAM final goes to a rib, and an SRAM final takes the place of eight registers.
set sram_final_pins [lmap load $macro_finals {lindex $load 2}]
set rib_loads [assign_ribs [concat [lmap load $free_registers {concat $load 1}] \
  [lmap load $macro_finals {concat $load $fanout}]] clock]

# TOP TREE
# A feeder runs from the west port along the centre line to the midpoint. From there a binary tree along
# the centre line reaches the eight taps, and a branch runs down the gap to the channel at the same depth.
# The levels count from the port buffer (0) to the final buffers (7).
set port_box [[$block findBTerm clk_smp] getBBox]
set port_buffer [tree_cell sg13g2_buf_16 ctree_port [expr {$core_left + [um 5.0]}] [$port_box yCenter] 0]
[$port_buffer findITerm A] connect [[$block findBTerm clk_smp] getNet]
set root [tree_cell sg13g2_buf_16 ctree_root $middle_x $centre_y 1]
attach $port_buffer [list [cell_load $root]]
set level_one {}
foreach side {west east} position {2 6} {
  lappend level_one [tree_cell sg13g2_buf_16 ctree_l1_$side [strip_x $position] $centre_y 2]
}
set channel_one [tree_cell sg13g2_buf_16 ctree_channel_l1 $gap_x [expr {$centre_y - $offset}] 2]
attach $root [concat [lmap cell $level_one {cell_load $cell}] [list [cell_load $channel_one]]]
set level_two {}
foreach position {1 3 5 7} {
  lappend level_two [tree_cell sg13g2_buf_16 ctree_l2_$position [strip_x $position] $centre_y 3]
}
attach [lindex $level_one 0] [lmap cell [lrange $level_two 0 1] {cell_load $cell}]
attach [lindex $level_one 1] [lmap cell [lrange $level_two 2 3] {cell_load $cell}]
set channel_two [tree_cell sg13g2_buf_16 ctree_channel_l2 $gap_x $channel_y 3]
attach $channel_one [list [cell_load $channel_two]]

# TAPS AND RIB DRIVERS
# Each tap sits on the centre line and drives its two rib drivers beside it. The channel taps sit at the
# middles of the channel's halves.
set taps [dict create]
for {set tap 0} {$tap < 8} {incr tap} {
  dict set taps $tap [tree_cell sg13g2_buf_16 ctree_tap_$tap [strip_x [expr {$tap + 0.5}]] $centre_y 4]
  attach [lindex $level_two [expr {$tap / 2}]] [list [cell_load [dict get $taps $tap]]]
}
foreach side {west east} x $channel_taps {
  dict set taps channel_$side [tree_cell sg13g2_buf_16 ctree_tap_channel_$side $x $channel_y 4]
  attach $channel_two [list [cell_load [dict get $taps channel_$side]]]
}

# CLUSTERS ON THE RIBS
# A rib driver drives one rib net, on which the cluster drivers stand at the centres of their finals. A
# cluster driver drives up to eight finals. The rib driver is a buf_8, whose 0.1 ns over a buf_16 on a rib's
# load matches the gate's extra delay over a buffer on the gated branches.
set cluster_count 0
set rib_count 0
set rib_drivers [dict create]
foreach rib $ribs {
  set name [dict get $rib name]
  set entries [dict get $rib_loads $name]
  if {[llength $entries] == 0} {
    continue
  }
  set registers {}
  set finals {}
  foreach load $entries {
    if {[lindex $load 2] in $sram_final_pins} {
      lappend finals $load
    } else {
      lappend registers $load
    }
  }
  set finals [concat $finals [final_buffers $registers 7]]
  set tap [dict get $taps [dict get $rib tap]]
  lassign [lrange [cell_load $tap] 0 1] tap_x tap_y
  if {[dict get $rib vertical]} {
    set driver_y [expr {[dict get $rib to] > $centre_y ? $tap_y + $offset : $tap_y - $offset}]
    set driver [tree_cell sg13g2_buf_8 ctree_$name $tap_x $driver_y 5]
  } else {
    set driver_x [expr {[dict get $rib to] > $tap_x ? $tap_x + $offset : $tap_x - $offset}]
    set driver [tree_cell sg13g2_buf_8 ctree_$name $driver_x $tap_y 5]
  }
  attach $tap [list [cell_load $driver]]
  dict set rib_drivers $name $driver
  set groups [bisect $finals]
  if {[llength $groups] > $fanout} {
    error "$name needs [llength $groups] clusters"
  }
  set clusters {}
  foreach group $groups {
    lassign [on_rib $rib {*}[centre $group]] x y
    set cluster [tree_cell [cluster_master $group $x $y] ctree_cluster_$cluster_count $x $y 6]
    attach $cluster $group
    lappend clusters [cell_load $cluster]
    incr cluster_count
  }
  attach $driver $clusters
  incr rib_count
}
puts "Clock ribs: $rib_count ribs, $cluster_count clusters, [dict get $final_count clock] finals"

# LO BRANCH
# The LO registers take their clock one level early, from cluster drivers on the tap nearest them, so that
# they stay at or before the mean arrival that sets the LO port budget.
proc nearest_tap {x} {
  return [expr {min(7, max(0, int(($x - $::core_left) / $::strip)))}]
}
set lo_finals [final_buffers $lo_registers 6]
set lo_clusters [drive_groups [bisect $lo_finals] sg13g2_buf_8 ctree_lo_cluster 5]
set lo_tap [nearest_tap [lindex [centre $lo_clusters] 0]]
attach [dict get $taps $lo_tap] $lo_clusters
puts "Clock LO registers: [llength $lo_registers] registers, [llength $lo_finals] finals, [llength $lo_clusters] clusters on tap $lo_tap"

# CLOCK GATES
# A gate sits where placement put it, among its registers and near its enable logic, and drives one buffer
# beside it, since its own output takes about 6.5 ns per pF. A gate with up to eight finals feeds them from
# that buffer and hangs, with up to seven other such gates, on a gate tap at level 4. A larger gate feeds its
# finals through clusters and hangs on a level-3 net itself. Either way its registers stay at the depth of
# the free ones. Gated registers are grouped into finals and clusters by the rib that they reach, as the
# free ones are.
proc gate_tree {gate gated prefix final_level {spread 150.0}} {
  set finals [final_buffers $gated $final_level $spread clock routable_bisect]
  set large [expr {[llength $finals] > $::fanout}]
  set box [$gate getBBox]
  set level [expr {$final_level - ($large ? 3 : 2)}]
  set buffer [tree_cell [expr {$large ? "sg13g2_buf_16" : "sg13g2_buf_8"}] ${prefix}_drive \
    [expr {[$box xMax] + [um 4.0]}] [expr {([$box yMin] + [$box yMax]) / 2}] [expr {$level + 1}]]
  [$buffer findITerm A] connect [output_net $gate]
  if {!$large} {
    attach $buffer $finals
    return $level
  }
  set subclusters [drive_groups [routable_bisect $finals 0 $::fanout] cluster ${prefix}_cluster [expr {$level + 2}]]
  if {[llength $subclusters] > $::fanout} {
    error "[$gate getName] needs [llength $subclusters] clusters"
  }
  attach $buffer $subclusters
  return $level
}
set small_gates {}
set level_four_loads {}
set gate_index 0
foreach entry $gates {
  lassign $entry gate gated
  if {[gate_tree $gate $gated ctree_gate_$gate_index 7] == 5} {
    lappend small_gates [cell_load $gate]
  } else {
    lappend level_four_loads [cell_load $gate]
  }
  incr gate_index
}
set gate_tap_loads [drive_groups [routable_bisect $small_gates] sg13g2_buf_16 ctree_gate_tap 4]
set gate_taps [llength $gate_tap_loads]
lappend level_four_loads {*}$gate_tap_loads

# Level-4 gate loads join the nearest level-3 net with room within 600 um. Each of those nets already carries
# two taps. Loads left over are grouped by eights behind level-3 gate buffers at their centres, which join the
# nearest level-1 buffer's net with room. Gates on the centre-line nets gave 0.457 ns of skew at global route,
# and gates all on gate buffers of their own 0.498 ns, since the lighter centre-line nets then hurried the
# short south ribs.
proc join_nearest {loads cells {reach 0}} {
  set room [dict create]
  foreach cell $cells {
    dict set room $cell [free_pins $cell]
  }
  set joins [dict create]
  set left {}
  foreach load $loads {
    lassign $load x y
    set distances {}
    foreach cell $cells {
      lassign [cell_load $cell] cell_x cell_y
      lappend distances [list [expr {abs($x - $cell_x) + abs($y - $cell_y)}] $cell]
    }
    set joined 0
    foreach choice [lsort -integer -index 0 $distances] {
      set cell [lindex $choice 1]
      if {$reach > 0 && [lindex $choice 0] > [um $reach]} {
        break
      }
      if {[dict get $room $cell] > 0} {
        dict lappend joins $cell $load
        dict incr room $cell -1
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend left $load
    }
  }
  dict for {cell group} $joins {
    attach $cell $group
  }
  return $left
}
set level_three [concat $level_two [list $channel_two]]
set left [join_nearest $level_four_loads $level_three 600.0]
set extra_loads [drive_groups [bisect $left] sg13g2_buf_16 ctree_l3_gates 3]
set extra [llength $extra_loads]
if {[llength [join_nearest $extra_loads [concat $level_one [list $channel_one]]]] > 0} {
  error "no level-2 net has room for the gate loads"
}
puts "Clock gates: [llength $gates] on clk_smp, [llength $small_gates] on $gate_taps gate taps,\
  [expr {[llength $gates] - [llength $small_gates]}] at level 4, $extra level-3 gate buffers"

# CLK_HOST TREE
# The host side is small and sits at the east edge. Its port buffer drives host taps at level 1, which feed
# the host gates and one host rib driver at level 2, so that gated and free registers are both five levels
# deep. The host FIFO words are spread over the whole FIFO, so their finals may span up to 400 um, which
# keeps each host gate on one level of finals. Every net above the finals carries the trunk rule here too.
set host_box [[$block findBTerm clk_host] getBBox]
set host_port [tree_cell sg13g2_buf_16 ctree_host_port [expr {$core_right - [um 5.0]}] [$host_box yCenter] 0]
[$host_port findITerm A] connect [[$block findBTerm clk_host] getNet]
set host_finals [final_buffers $host_registers 4]
set host_clusters [drive_groups [bisect $host_finals] sg13g2_buf_8 ctree_host_cluster 3]
if {[llength $host_clusters] > $fanout} {
  error "clk_host needs [llength $host_clusters] clusters"
}
lassign [centre $host_clusters] x y
set host_rib [tree_cell sg13g2_buf_16 ctree_host_rib $x $y 2]
attach $host_rib $host_clusters
set host_level_two [list [cell_load $host_rib]]
set index 0
foreach entry $host_gates {
  lassign $entry gate gated
  if {[gate_tree $gate $gated ctree_host_gate_$index 4 400.0] != 2} {
    error "host gate [$gate getName] needs a cluster level"
  }
  lappend host_level_two [cell_load $gate]
  incr index
}
set host_taps [drive_groups [bisect $host_level_two] sg13g2_buf_16 ctree_host_tap 1]
if {[llength $host_taps] > $fanout} {
  error "clk_host needs [llength $host_taps] taps"
}
attach $host_port $host_taps

# CHECKS ON THE STRUCTURE
# Each port now drives its port buffer alone, and no net of the structure drives more than eight pins.
foreach port {clk_smp clk_host} {
  set loads [lsearch -all -inline [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {$iterm isInputSignal}] 1]
  if {[llength $loads] != 1} {
    error "$port still drives [llength $loads] pins"
  }
}
set gate_cells [concat [lmap entry $gates {lindex $entry 0}] [lmap entry $host_gates {lindex $entry 0}]]
foreach inst [concat [lmap entry $tree_cells {lindex $entry 0}] $gate_cells] {
  set loads [lsearch -all -inline [lmap iterm [[output_net $inst] getITerms] {$iterm isInputSignal}] 1]
  if {[llength $loads] == 0 || [llength $loads] > $fanout} {
    error "[$inst getName] drives [llength $loads] pins"
  }
}

# LEGALIZATION
# The new cells go to the nearest free sites. Every cell of the structure, the gates and finals included, is
# then fixed, because each has a pin on a trunk net, whose wires are held from their first route on.
set targets [dict create]
foreach entry $tree_cells {
  set inst [lindex $entry 0]
  dict set targets [$inst getName] [$inst getLocation]
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set worst 0
set worst_name ""
set fixed 0
foreach entry $tree_cells {
  set inst [lindex $entry 0]
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name [$inst getName]
  }
}
foreach inst [concat [lmap entry $tree_cells {lindex $entry 0}] $gate_cells] {
  $inst setPlacementStatus FIRM
  incr fixed
}
puts "Clock structure: [llength $tree_cells] cells made, $fixed fixed, largest legalization move [to_um $worst] um ($worst_name)"
fix_reset_trees

# STRUCTURE REPORT
set report [open [file join $::env(REPORTS_DIR) 4_clock_structure.rpt] w]
puts $report [format "%-40s %-14s %5s %6s %9s" cell master level loads "hpwl_um"]
set levels [dict create]
foreach entry [lsort -integer -index 1 $tree_cells] {
  lassign $entry inst level
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_load $iterm]
    }
  }
  lassign [cell_load $inst] x y
  puts $report [format "%-40s %-14s %5d %6d %9.1f" [$inst getName] [[$inst getMaster] getName] $level [llength $loads] [half_perimeter $loads $x $y]]
  dict lappend levels "$level [[$inst getMaster] getName]" 1
}
puts $report ""
dict for {key count} $levels {
  puts $report "level [lindex $key 0]: [llength $count] [lindex $key 1]"
  puts "Clock structure level [lindex $key 0]: [llength $count] [lindex $key 1]"
}
close $report

# TIMING REPAIR
# The test pin nets are released while the design is repaired, as the functional SDC holds them constant.
# The SDC is then read again with the tree built, so that port delays count from the register nearest the
# mean arrival. The hook runs inside a procedure, and sdc.tcl reads the flag from the global namespace.
estimate_parasitics -placement
source [file join [file dirname [info script]] release_test_pins.tcl]
repair_design_helper
set ::clock_tree_built 1
source $::env(CLOCKED_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_ndr.tcl]
estimate_parasitics -placement

# Both corners are loaded, so setup is repaired at the aged slow corner and hold at the slow and fast ones.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source [file join [file dirname [info script]] stage_timing.tcl]

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
