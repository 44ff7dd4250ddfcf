source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] clock_wire.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::micron)}]
}
proc to_um {value} {
  return [format %.2f [expr {double($value) / $::micron}]]
}

# CLOCK PORTS
# Each clock port moves to Metal5 where it stands, on a Metal5 track, so that the trunk route reaches it
# within the trunk layers.
foreach port {clk_smp clk_host} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {[$box xCenter] < [[$block getDieArea] xCenter] ? 0.4 : [to_um [[$block getDieArea] xMax]] - 0.4}]
  set y [expr {round([to_um [$box yCenter]] / 0.42) * 0.42}]
  place_pin -pin_name $port -layer Metal5 -location [list $x $y] -pin_size {0.8 0.4} -force_to_die_boundary
}

# TREE CELLS AND NETS
# Every cell of the structure is made here, at the centre given, and recorded with its level. The net that
# it drives is named after it.
set tree_cells {}
proc tree_cell {master name x y level} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set x [expr {$x - [[$cell getMaster] getWidth] / 2}]
  set y [expr {$y - [[$cell getMaster] getHeight] / 2}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  lappend ::tree_cells [list $cell $level]
  return $cell
}
proc clock_input {inst} {
  if {[$inst findITerm CLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# A load is a list: x, y and the input pin to join.
proc attach {driver loads} {
  set net [output_net $driver]
  foreach load $loads {
    set iterm [lindex $load 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}
proc free_pins {cell} {
  set used 0
  foreach iterm [[output_net $cell] getITerms] {
    incr used [$iterm isInputSignal]
  }
  return [expr {$::fanout - $used}]
}
proc pin_load {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter] $iterm]
}
proc cell_load {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [clock_input $inst]]
}
proc centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# GROUPS OF EIGHT
# The Liberty's fanout limit of 8 binds every clock net. Loads are split at the median of their longer
# extent until a group holds eight or fewer, and the first half is rounded up to whole groups of eight, so
# that n loads give ceil(n/8) groups. With a spread given, a group wider than that in half perimeter is split
# further, which keeps the final nets of widely scattered gated registers short.
set fanout 8
proc bisect {loads {spread 0}} {
  set count [llength $loads]
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $::fanout && ($spread == 0 || $width + $height <= [um $spread])} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set groups [expr {($count + $::fanout - 1) / $::fanout}]
  set first [expr {$groups > 1 ? $::fanout * (($groups + 1) / 2) : $count / 2}]
  return [concat [bisect [lrange $sorted 0 $first-1] $spread] [bisect [lrange $sorted $first end] $spread]]
}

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

# The registers that launch the clk_smp domain's reset are found by tracing a register's reset pin back
# through buffers and gates to register outputs. Their reset reaches every register of the domain through
# several nanoseconds of buffers, so its recovery check binds, and they are clocked one level early as well.
proc reset_sources {iterm} {
  set found {}
  set pending [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > 200} {
      error "the reset of [[$iterm getInst] getName] fans in from more than 200 nets"
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend found [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $found
}
set launcher_names {}
foreach load $free_registers {
  set reset [[[lindex $load 2] getInst] findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    set launcher_names [reset_sources $reset]
    if {[llength $launcher_names] > 0} {
      break
    }
  }
}
set reset_launchers {}
set remaining {}
foreach load $free_registers {
  if {[[[lindex $load 2] getInst] getName] in $launcher_names} {
    lappend reset_launchers $load
  } else {
    lappend remaining $load
  }
}
set free_registers $remaining
if {[llength $reset_launchers] == 0} {
  error "no clk_smp register launches the domain's reset"
}
puts "Clock sinks: clk_smp [llength $free_registers] registers, [llength $lo_registers] LO registers,\
  [llength $reset_launchers] reset launchers, [llength $macro_pins] SRAM clock pins, [llength $gates] gates;\
  clk_host [llength $host_registers] registers, [llength $host_gates] gates"

# MACRO KEEP-OUTS
# Each macro with its halo. Macros block Metal1 to Metal4, so no rib and no cluster net may cross one.
set halo [um 20.0]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  }
}
proc crosses {x0 y0 x1 y1} {
  if {$x0 > $x1} {
    lassign [list $x1 $x0] x0 x1
  }
  if {$y0 > $y1} {
    lassign [list $y1 $y0] y0 y1
  }
  foreach box $::keepouts {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 1
    }
  }
  return 0
}

# CENTRE LINE AND CHANNEL
# The centre line is the one band that crosses the core free of macros. The correction SRAMs stand in two
# rows south of it, and the channel between those rows is reached down the gap between their columns.
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set centre_y [expr {($core_bottom + $core_top) / 2}]
set middle_x [expr {($core_left + $core_right) / 2}]
if {[crosses $core_left $centre_y $core_right $centre_y]} {
  error "the centre line crosses a macro keep-out"
}
set lower_row {}
set upper_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $centre_y} {
    if {[$box yMin] == $core_bottom} {
      lappend lower_row $box
    } else {
      lappend upper_row $box
    }
  }
}
if {[llength $lower_row] != 2 || [llength $upper_row] != 2} {
  error "expected two rows of two SRAMs south of the centre line"
}
set channel_bottom [tcl::mathfunc::max {*}[lmap box $lower_row {$box yMax}]]
set channel_top [tcl::mathfunc::min {*}[lmap box $upper_row {$box yMin}]]
set channel_y [expr {($channel_bottom + $channel_top) / 2}]
set upper_row [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $upper_row]
set channel_left [[lindex $upper_row 0] xMin]
set channel_right [[lindex $upper_row 1] xMax]
set gap_x [expr {([[lindex $upper_row 0] xMax] + [[lindex $upper_row 1] xMin]) / 2}]
puts "Clock structure: centre line y [to_um $centre_y], midpoint x [to_um $middle_x], channel y [to_um $channel_y]\
  from x [to_um $channel_left] to [to_um $channel_right], gap x [to_um $gap_x]"

# RIBS
# Eight taps stand on the centre line at the middles of eight equal strips of the core. Each has a north and
# a south rib, which run from the centre line to the nearest macro keep-out or the core edge. The channel has
# a west and an east rib along its middle.
set strip [expr {($core_right - $core_left) / 8}]
set ribs {}
for {set tap 0} {$tap < 8} {incr tap} {
  set x [expr {$core_left + $strip * $tap + $strip / 2}]
  set north $core_top
  set south $core_bottom
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right} {
      if {$bottom > $centre_y} {
        set north [expr {min($north, $bottom)}]
      } elseif {$top < $centre_y} {
        set south [expr {max($south, $top)}]
      }
    }
  }
  lappend ribs [dict create name rib_${tap}_north tap $tap vertical 1 at $x from $centre_y to $north]
  lappend ribs [dict create name rib_${tap}_south tap $tap vertical 1 at $x from $south to $centre_y]
}
set channel_taps [list [expr {($channel_left + $gap_x) / 2}] [expr {($gap_x + $channel_right) / 2}]]
lappend ribs [dict create name rib_channel_west tap channel_west vertical 0 at $channel_y from $channel_left to $gap_x]
lappend ribs [dict create name rib_channel_east tap channel_east vertical 0 at $channel_y from $gap_x to $channel_right]

# ROUTABLE DISTANCE
# A load reaches a rib along a straight line at right angles to it, or, past the rib's end, by a second leg
# along the rib. A line that crosses a macro keep-out is no route.
proc rib_distance {rib x y} {
  set along [expr {[dict get $rib vertical] ? $y : $x}]
  set across [expr {[dict get $rib vertical] ? $x : $y}]
  set foot [expr {min(max($along, [dict get $rib from]), [dict get $rib to])}]
  set at [dict get $rib at]
  if {[dict get $rib vertical]} {
    if {[crosses $x $y $x $foot] || [crosses $x $foot $at $foot]} {
      return -1
    }
  } elseif {[crosses $x $y $foot $y] || [crosses $foot $y $foot $at]} {
    return -1
  }
  return [expr {abs($across - $at) + abs($along - $foot)}]
}
proc nearest_ribs {x y} {
  set found {}
  foreach rib $::ribs {
    set distance [rib_distance $rib $x $y]
    if {$distance >= 0} {
      lappend found [list $distance [dict get $rib name]]
    }
  }
  return [lsort -integer -index 0 $found]
}

# FINAL LEVEL
# A final buffer drives up to eight registers from their centre, within 150 um of half perimeter. A buf_4
# drives eight register clock pins and the wire of a compact group at about 0.1 ns of transition, and a group
# wider than 80 um gets a buf_8.
set final_count 0
proc final_buffers {registers level {spread 150.0}} {
  set finals {}
  foreach group [bisect $registers $spread] {
    lassign [centre $group] x y
    set master [expr {[half_perimeter $group $x $y] > 80.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set final [tree_cell $master ctree_final_$::final_count $x $y $level]
    attach $final $group
    lappend finals [cell_load $final]
    incr ::final_count
  }
  return $finals
}
proc half_perimeter {loads x y} {
  set xs [concat $x [lmap load $loads {lindex $load 0}]]
  set ys [concat $y [lmap load $loads {lindex $load 1}]]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($::micron)}]
}

# A cluster driver is a buf_8, or a buf_16 where its loads spread over more than 400 um.
proc cluster_master {loads x y} {
  return [expr {[half_perimeter $loads $x $y] > 400.0 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
}

# One cell at the centre of each group drives the group. A master of "cluster" is chosen by the rule above.
proc drive_groups {groups master prefix level} {
  set loads {}
  set index 0
  foreach group $groups {
    lassign [centre $group] x y
    set size [expr {$master eq "cluster" ? [cluster_master $group $x $y] : $master}]
    set cell [tree_cell $size ${prefix}_$index $x $y $level]
    attach $cell $group
    lappend loads [cell_load $cell]
    incr index
  }
  return $loads
}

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
  set final [tree_cell sg13g2_buf_4 ctree_final_$final_count $x $y 7]
  attach $final [list [pin_load $iterm]]
  lappend macro_finals [cell_load $final]
  incr final_count
}

# RIB ASSIGNMENT
# Every free register and SRAM final goes to the rib that it reaches by the shortest route. A rib carries at
# most eight clusters of eight finals, so 512 registers, and an SRAM final takes the place of eight. Where a
# rib is over, the loads that lose least by moving go to their next rib.
set rib_limit [expr {$fanout * $fanout * $fanout}]
set rib_loads [dict create]
foreach rib $ribs {
  dict set rib_loads [dict get $rib name] {}
}
set sram_final_pins [lmap load $macro_finals {lindex $load 2}]
foreach load [concat $free_registers $macro_finals] {
  set found [nearest_ribs {*}[lrange $load 0 1]]
  if {[llength $found] == 0} {
    error "clock load at ([to_um [lindex $load 0]], [to_um [lindex $load 1]]) reaches no rib"
  }
  set weight [expr {[lindex $load 2] in $sram_final_pins ? $fanout : 1}]
  dict lappend rib_loads [lindex $found 0 1] [list $load $found 0 $weight]
}
proc rib_total {entries} {
  return [tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 3}]]
}
set moved 0
for {set pass 0} {$pass < 4} {incr pass} {
  foreach rib $ribs {
    set name [dict get $rib name]
    set entries [dict get $rib_loads $name]
    set total [rib_total $entries]
    if {$total <= $rib_limit} {
      continue
    }
    set costs {}
    for {set position 0} {$position < [llength $entries]} {incr position} {
      lassign [lindex $entries $position] load found choice weight
      if {[llength $found] > $choice + 1} {
        lappend costs [list [expr {[lindex $found $choice+1 0] - [lindex $found $choice 0]}] $position]
      }
    }
    set leaving {}
    foreach cost [lsort -integer -index 0 $costs] {
      if {$total <= $rib_limit} {
        break
      }
      set position [lindex $cost 1]
      lassign [lindex $entries $position] load found choice weight
      dict lappend rib_loads [lindex $found $choice+1 1] [list $load $found [expr {$choice + 1}] $weight]
      lappend leaving $position
      incr total -$weight
      incr moved
    }
    foreach position [lsort -integer -decreasing $leaving] {
      set entries [lreplace $entries $position $position]
    }
    dict set rib_loads $name $entries
  }
}
foreach rib $ribs {
  set total [rib_total [dict get $rib_loads [dict get $rib name]]]
  if {$total > $rib_limit} {
    error "[dict get $rib name] carries $total register places after balancing"
  }
}
puts "Clock ribs: $moved loads moved to their next rib"

# TOP TREE
# A feeder runs from the west port along the centre line to the midpoint. From there a binary tree along
# the centre line reaches the eight taps, and a branch runs down the gap to the channel at the same depth.
# The levels count from the port buffer (0) to the final buffers (7).
set port_box [[$block findBTerm clk_smp] getBBox]
set port_buffer [tree_cell sg13g2_buf_16 ctree_port [expr {$core_left + [um 5.0]}] [$port_box yCenter] 0]
[$port_buffer findITerm A] connect [[$block findBTerm clk_smp] getNet]
set root [tree_cell sg13g2_buf_16 ctree_root $middle_x $centre_y 1]
attach $port_buffer [list [cell_load $root]]
set offset [um 6.0]
proc strip_x {position} {
  return [expr {$::core_left + round($::strip * $position)}]
}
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
  foreach entry $entries {
    set load [lindex $entry 0]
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
    lassign [centre $group] x y
    if {[dict get $rib vertical]} {
      set x [dict get $rib at]
      set y [expr {min(max($y, [dict get $rib from]), [dict get $rib to])}]
    } else {
      set y [dict get $rib at]
      set x [expr {min(max($x, [dict get $rib from]), [dict get $rib to])}]
    }
    set cluster [tree_cell [cluster_master $group $x $y] ctree_cluster_$cluster_count $x $y 6]
    attach $cluster $group
    lappend clusters [cell_load $cluster]
    incr cluster_count
  }
  attach $driver $clusters
  incr rib_count
}
puts "Clock ribs: $rib_count ribs, $cluster_count clusters, $final_count finals"

# EARLY BRANCHES
# The LO registers take their clock one level early, from cluster drivers on the tap nearest them, so that
# they stay at or before the mean arrival that sets the LO port budget. Each reset launcher has a final of
# its own straight on the rib that it reaches, also one level early, which gives the reset's recovery path
# about 0.15 ns and keeps the launcher within the skew limit of the latest sink.
proc nearest_tap {x} {
  return [expr {min(7, max(0, int(($x - $::core_left) / $::strip)))}]
}
set lo_finals [final_buffers $lo_registers 6]
set lo_clusters [drive_groups [bisect $lo_finals] sg13g2_buf_8 ctree_lo_cluster 5]
set lo_tap [nearest_tap [lindex [centre $lo_clusters] 0]]
attach [dict get $taps $lo_tap] $lo_clusters
puts "Clock LO registers: [llength $lo_registers] registers, [llength $lo_finals] finals, [llength $lo_clusters] clusters on tap $lo_tap"
foreach load $reset_launchers {
  set name [lindex [nearest_ribs {*}[lrange $load 0 1]] 0 1]
  if {![dict exists $rib_drivers $name] || [free_pins [dict get $rib_drivers $name]] < 1} {
    error "$name has no room for the reset launcher [[[lindex $load 2] getInst] getName]"
  }
  attach [dict get $rib_drivers $name] [final_buffers [list $load] 6]
  puts "Clock reset launcher [[[lindex $load 2] getInst] getName] on $name"
}

# CLOCK GATES
# A gate sits where placement put it, among its registers and near its enable logic, and drives one buffer
# beside it, since its own output takes about 6.5 ns per pF. A gate with up to eight finals feeds them from
# that buffer and hangs, with up to seven other such gates, on a gate tap at level 4. A larger gate feeds its
# finals through clusters and hangs on a level-3 net itself. Either way its registers stay at the depth of
# the free ones.
proc gate_tree {gate gated prefix final_level {spread 150.0}} {
  set finals [final_buffers $gated $final_level $spread]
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
  set subclusters [drive_groups [bisect $finals] cluster ${prefix}_cluster [expr {$level + 2}]]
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
set gate_tap_loads [drive_groups [bisect $small_gates] sg13g2_buf_16 ctree_gate_tap 4]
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
