set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::micron)}]
}
proc to_um {value} {
  return [format %.2f [expr {double($value) / $::micron}]]
}

# TREE CELLS AND NETS
# Every cell of a tree is made here, at the centre given, and recorded with its level. The net that it drives
# is named after it. Clock cells drive clock nets, and reset cells signal nets on the default rule.
set tree_cells {}
set reset_cells {}
proc tree_cell {master name x y level {kind clock}} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set x [expr {$x - [[$cell getMaster] getWidth] / 2}]
  set y [expr {$y - [[$cell getMaster] getHeight] / 2}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  if {$kind eq "clock"} {
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    lappend ::tree_cells [list $cell $level]
  } else {
    set net [odb::dbNet_create $::block ${name}_rst]
    $net setSigType SIGNAL
    lappend ::reset_cells [list $cell $level]
  }
  [$cell findITerm X] connect $net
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

# A point inside a keep-out moves to the nearest edge of it, so that no cell is placed over a macro.
proc clear_of_keepouts {x y} {
  foreach box $::keepouts {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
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
set rib_names [lmap rib $ribs {dict get $rib name}]
proc strip_x {position} {
  return [expr {$::core_left + round($::strip * $position)}]
}
set offset [um 6.0]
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
# The point of a rib, shifted sideways by the offset given, nearest to a group's centre.
proc on_rib {rib x y {shift 0}} {
  if {[dict get $rib vertical]} {
    return [list [expr {[dict get $rib at] + $shift}] [expr {min(max($y, [dict get $rib from]), [dict get $rib to])}]]
  }
  return [list [expr {min(max($x, [dict get $rib from]), [dict get $rib to])}] [expr {[dict get $rib at] + $shift}]]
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

# Loads that reach different ribs are grouped apart, so that no group spans a macro. Where that gives more
# groups than a driver can take, the parts of neighbouring ribs in the order of the centre line are merged,
# first where a merge saves a group and otherwise the smallest pair, since they meet along the centre line.
proc group_count {part spread} {
  return [llength [bisect $part $spread]]
}
proc routable_bisect {loads {spread 0} {limit 0}} {
  set parts [dict create]
  foreach load $loads {
    set rib [lindex [nearest_ribs {*}[lrange $load 0 1]] 0 1]
    dict lappend parts [lsearch -exact $::rib_names $rib] $load
  }
  set parts [lmap key [lsort -integer [dict keys $parts]] {dict get $parts $key}]
  while {$limit > 0 && [llength $parts] > 1 && \
         [tcl::mathop::+ {*}[lmap part $parts {group_count $part $spread}]] > $limit} {
    set best {}
    for {set index 0} {$index < [llength $parts] - 1} {incr index} {
      set first [lindex $parts $index]
      set second [lindex $parts $index+1]
      set saving [expr {[group_count $first $spread] + [group_count $second $spread] \
        - [group_count [concat $first $second] $spread]}]
      lappend best [list [expr {-$saving}] [expr {[llength $first] + [llength $second]}] $index]
    }
    set best [lsort -command {apply {{a b} {
      expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}
    }}} $best]
    set index [lindex $best 0 2]
    set parts [lreplace $parts $index $index+1 [concat [lindex $parts $index] [lindex $parts $index+1]]]
  }
  set groups {}
  foreach part $parts {
    lappend groups {*}[bisect $part $spread]
  }
  return $groups
}

# FINAL LEVEL
# A final buffer drives up to eight registers from their centre, within 150 um of half perimeter. A buf_4
# drives eight register clock pins and the wire of a compact group at about 0.1 ns of transition, and a group
# wider than 80 um gets a buf_8.
set final_count [dict create clock 0 reset 0]
proc final_buffers {registers level {spread 150.0} {kind clock} {grouping bisect}} {
  set finals {}
  set prefix [expr {$kind eq "clock" ? "ctree_final" : "rtree_final"}]
  foreach group [$grouping $registers $spread] {
    lassign [clear_of_keepouts {*}[centre $group]] x y
    set master [expr {[half_perimeter $group $x $y] > 80.0 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set final [tree_cell $master ${prefix}_[dict get $::final_count $kind] $x $y $level $kind]
    attach $final $group
    lappend finals [cell_load $final]
    dict incr ::final_count $kind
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
proc drive_groups {groups master prefix level {kind clock}} {
  set loads {}
  set index 0
  foreach group $groups {
    lassign [clear_of_keepouts {*}[centre $group]] x y
    set size [expr {$master eq "cluster" ? [cluster_master $group $x $y] : $master}]
    set cell [tree_cell $size ${prefix}_$index $x $y $level $kind]
    attach $cell $group
    lappend loads [cell_load $cell]
    incr index
  }
  return $loads
}

# RIB ASSIGNMENT
# Every load goes to the rib that it reaches by the shortest route. A rib carries at most eight clusters of
# eight finals, so 512 places, and a load may take several places. Where a rib is over, the loads that lose
# least by moving go to their next rib. A load is a list: x, y, the pin to join and the places it takes.
proc assign_ribs {loads what} {
  set limit [expr {$::fanout * $::fanout * $::fanout}]
  set rib_loads [dict create]
  foreach rib $::ribs {
    dict set rib_loads [dict get $rib name] {}
  }
  foreach entry $loads {
    lassign $entry x y pin weight
    set found [nearest_ribs $x $y]
    if {[llength $found] == 0} {
      error "$what load at ([to_um $x], [to_um $y]) reaches no rib"
    }
    dict lappend rib_loads [lindex $found 0 1] [list [list $x $y $pin] $found 0 $weight]
  }
  set moved 0
  for {set pass 0} {$pass < 16} {incr pass} {
    foreach rib $::ribs {
      set name [dict get $rib name]
      set entries [dict get $rib_loads $name]
      set total [rib_total $entries]
      if {$total <= $limit} {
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
        if {$total <= $limit} {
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
  foreach rib $::ribs {
    set total [rib_total [dict get $rib_loads [dict get $rib name]]]
    if {$total > $limit} {
      error "[dict get $rib name] carries $total $what places after balancing"
    }
  }
  puts "[string totitle $what] ribs: $moved loads moved to their next rib"
  dict for {name entries} $rib_loads {
    dict set rib_loads $name [lmap entry $entries {lindex $entry 0}]
  }
  return $rib_loads
}
proc rib_total {entries} {
  return [tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 3}]]
}
