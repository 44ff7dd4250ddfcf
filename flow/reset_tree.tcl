# RESET NETS
# Placement repairs each reset as chains of small buffers. A reset net is the output of a cell other than a
# buffer that reaches more than eight RESET_B pins through buffers alone. Its buffers are taken out and the
# net is distributed again by a designed tree.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc reset_root {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "the reset net [$net getName] runs through more than 100 buffers"
}
proc reset_cone {net} {
  set leaves {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        lappend pending [output_net $inst]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return [list $leaves $buffers]
}

set reset_pins [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set root [reset_root [$pin getNet]]
  if {[net_driver $root] ne "NULL"} {
    dict incr reset_pins [$root getName]
  }
}
set reset_nets {}
dict for {name count} $reset_pins {
  if {$count > $fanout} {
    lappend reset_nets [list $name $count]
  }
}
set reset_nets [lsort -integer -decreasing -index 1 $reset_nets]
if {[llength $reset_nets] == 0} {
  error "no reset net reaches more than $fanout RESET_B pins"
}

set reset_loads [dict create]
set logic_loads [dict create]
set removed 0
foreach entry $reset_nets {
  lassign $entry name count
  set net [$block findNet $name]
  lassign [reset_cone $net] leaves buffers
  foreach iterm $leaves {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set output [output_net $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  set pins {}
  set logic {}
  foreach iterm $leaves {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend pins [pin_load $iterm]
    } else {
      lappend logic [pin_load $iterm]
    }
  }
  dict set reset_loads $name $pins
  dict set logic_loads $name $logic
  puts "Reset net $name: $count RESET_B pins, [llength $leaves] loads, [llength $buffers] buffers taken out"
}

# LAUNCHERS
# A launcher is a register whose output reaches the reset net through logic alone.
proc reset_sources {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > 200} {
      error "the reset net [$net getName] fans in from more than 200 nets"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {[regexp {^sg13g2_s?df} [[$driver getMaster] getName]]} {
      lappend found $driver
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
  return $found
}

# SYNCHRONIZER AT THE MIDPOINT
# The domain-wide reset starts at the midpoint of the centre line, beside the clock root. Its synchronizer,
# every cell of the launcher's module, moves there, and the asynchronous wire from the reset port to the
# first stage takes the distance.
set reset_offset [um 12.0]
set main_net [$block findNet [lindex $reset_nets 0 0]]
set launchers [reset_sources $main_net]
if {[llength $launchers] != 1} {
  error "[$main_net getName] has [llength $launchers] launchers, where one synchronizer was expected"
}
set launcher [lindex $launchers 0]
set synchronizer [string range [$launcher getName] 0 [string last / [$launcher getName]]]
if {$synchronizer eq ""} {
  error "the launcher [$launcher getName] lies in no module"
}
set synchronizer_cells {}
foreach inst [$block getInsts] {
  if {[string first $synchronizer [$inst getName]] == 0} {
    $inst setLocation [expr {$middle_x - [um 30.0]}] [expr {$centre_y + $reset_offset}]
    $inst setPlacementStatus PLACED
    lappend synchronizer_cells $inst
  }
}
puts "Reset launcher [$launcher getName] of [$main_net getName]: [llength $synchronizer_cells] cells of\
  $synchronizer moved to the midpoint"

# DOMAIN TREE
# From the midpoint the tree follows the clock's centre line to the eight taps and the channel, 12 um beside
# the clock's cells, and then every rib with its clusters and finals. Levels count from the root buffer (0)
# to the finals (6). Logic inputs on the net, such as the gate of a FIFO half's reset, hang on the root's
# own net, because the path through them still has a smaller tree and a crossing's delay limit to go.
set reset_root [tree_cell sg13g2_buf_16 rtree_root [expr {$middle_x + $reset_offset}] [expr {$centre_y + $reset_offset}] 0 reset]
[$reset_root findITerm A] connect $main_net
set reset_one {}
foreach side {west east} position {2 6} {
  lappend reset_one [tree_cell sg13g2_buf_16 rtree_l1_$side [strip_x $position] [expr {$centre_y + $reset_offset}] 1 reset]
}
set reset_channel_one [tree_cell sg13g2_buf_16 rtree_channel_l1 [expr {$gap_x + $reset_offset}] [expr {$centre_y - $offset}] 1 reset]
attach $reset_root [concat [lmap cell $reset_one {cell_load $cell}] [list [cell_load $reset_channel_one]] \
  [dict get $logic_loads [$main_net getName]]]
set reset_two {}
foreach position {1 3 5 7} {
  lappend reset_two [tree_cell sg13g2_buf_16 rtree_l2_$position [strip_x $position] [expr {$centre_y + $reset_offset}] 2 reset]
}
attach [lindex $reset_one 0] [lmap cell [lrange $reset_two 0 1] {cell_load $cell}]
attach [lindex $reset_one 1] [lmap cell [lrange $reset_two 2 3] {cell_load $cell}]
set reset_channel_two [tree_cell sg13g2_buf_16 rtree_channel_l2 [expr {$gap_x + $reset_offset}] [expr {$channel_y + $reset_offset}] 2 reset]
attach $reset_channel_one [list [cell_load $reset_channel_two]]

set reset_taps [dict create]
for {set tap 0} {$tap < 8} {incr tap} {
  dict set reset_taps $tap [tree_cell sg13g2_buf_16 rtree_tap_$tap [strip_x [expr {$tap + 0.5}]] \
    [expr {$centre_y + $reset_offset}] 3 reset]
  attach [lindex $reset_two [expr {$tap / 2}]] [list [cell_load [dict get $reset_taps $tap]]]
}
foreach side {west east} x $channel_taps {
  dict set reset_taps channel_$side [tree_cell sg13g2_buf_16 rtree_tap_channel_$side $x [expr {$channel_y + $reset_offset}] 3 reset]
  attach $reset_channel_two [list [cell_load [dict get $reset_taps channel_$side]]]
}

# Every load goes to the rib that it reaches, and each rib gets a driver beside its tap, clusters along it and
# finals among the loads.
set reset_rib_loads [assign_ribs [lmap load [dict get $reset_loads [$main_net getName]] {concat $load 1}] reset]
set reset_clusters 0
foreach rib $ribs {
  set name [dict get $rib name]
  set loads [dict get $reset_rib_loads $name]
  if {[llength $loads] == 0} {
    continue
  }
  set finals [final_buffers $loads 6 0 reset]
  set tap [dict get $reset_taps [dict get $rib tap]]
  lassign [lrange [cell_load $tap] 0 1] tap_x tap_y
  set at [expr {[dict get $rib at] + $reset_offset}]
  if {[dict get $rib vertical]} {
    set driver_y [expr {[dict get $rib to] > $centre_y ? $tap_y + $offset : $tap_y - $offset}]
    set driver [tree_cell sg13g2_buf_8 rtree_$name $at $driver_y 4 reset]
  } else {
    set driver_x [expr {[dict get $rib to] > $tap_x ? $tap_x + $offset : $tap_x - $offset}]
    set driver [tree_cell sg13g2_buf_8 rtree_$name $driver_x $at 4 reset]
  }
  attach $tap [list [cell_load $driver]]
  set groups [bisect $finals]
  if {[llength $groups] > $fanout} {
    error "the reset on $name needs [llength $groups] clusters"
  }
  set clusters {}
  foreach group $groups {
    lassign [on_rib $rib {*}[centre $group] $reset_offset] x y
    set cluster [tree_cell [cluster_master $group $x $y] rtree_cluster_$reset_clusters $x $y 5 reset]
    attach $cluster $group
    lappend clusters [cell_load $cluster]
    incr reset_clusters
  }
  attach $driver $clusters
}
puts "Reset tree of [$main_net getName]: $reset_clusters clusters, [dict get $final_count reset] finals"

# LOCAL TREES
# A smaller reset net is driven from where placement put its gate, through finals among its reset pins and
# clusters above them until the gate drives eight loads or fewer. Its logic inputs stay on the gate's net.
set local_trees {}
foreach entry [lrange $reset_nets 1 end] {
  set name [lindex $entry 0]
  set net [$block findNet $name]
  set loads [final_buffers [dict get $reset_loads $name] 1 150.0 reset routable_bisect]
  set depth 1
  while {[llength $loads] + [llength [dict get $logic_loads $name]] > $fanout} {
    incr depth
    set loads [drive_groups [routable_bisect $loads] cluster rtree_${name}_$depth $depth reset]
  }
  attach [net_driver $net] [concat $loads [dict get $logic_loads $name]]
  lappend local_trees [list $name $depth]
  puts "Reset tree of $name: $depth levels from [[net_driver $net] getName]"
}

set reset_targets [dict create]
foreach inst [concat [lmap entry $reset_cells {lindex $entry 0}] $synchronizer_cells] {
  dict set reset_targets $inst [$inst getLocation]
}

# HOLD AND REPORT
# After legalization every reset cell and the synchronizer are fixed, and the reset nets and cells are set
# do-not-touch, so that the repairs after this step and the ECO leave the tree as designed. Supplies are
# connected first, because global_connect passes over do-not-touch cells in every later step.
proc fix_reset_trees {} {
  global_connect
  set nets [lmap entry $::reset_nets {$::block findNet [lindex $entry 0]}]
  set worst 0
  set worst_name ""
  dict for {inst target} $::reset_targets {
    lassign $target x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > $worst} {
      set worst [expr {abs($new_x - $x) + abs($new_y - $y)}]
      set worst_name [$inst getName]
    }
  }
  foreach entry $::reset_cells {
    set inst [lindex $entry 0]
    lappend nets [output_net $inst]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  foreach inst $::synchronizer_cells {
    $inst setPlacementStatus FIRM
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  set unpowered {}
  foreach entry $::reset_cells {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unpowered [[lindex $entry 0] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unpowered] > 0} {
    error "[llength $unpowered] supply pins of the reset trees are on no net, e.g. [lindex $unpowered 0]"
  }
  set report [open [file join $::env(REPORTS_DIR) 4_reset_tree.rpt] w]
  puts $report "reset nets: [join [lmap entry $::reset_nets {join $entry " with "}] ", "] RESET_B pins"
  puts $report "launcher: [$::launcher getName], synchronizer cells at the midpoint: [llength $::synchronizer_cells]"
  puts $report "placement buffers taken out: $::removed"
  puts $report "local trees: [join [lmap entry $::local_trees {join $entry " with levels "}] ", "]"
  puts $report "do-not-touch nets: [llength $nets]"
  puts $report "largest legalization move: [to_um $worst] um ($worst_name)"
  puts $report ""
  puts $report [format "%-40s %-14s %5s %6s %9s" cell master level loads "hpwl_um"]
  set levels [dict create]
  foreach entry $::reset_cells {
    lassign $entry inst level
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_load $iterm]
      }
    }
    if {[llength $loads] == 0 || [llength $loads] > $::fanout} {
      close $report
      error "reset cell [$inst getName] drives [llength $loads] pins"
    }
    lassign [cell_load $inst] x y
    puts $report [format "%-40s %-14s %5d %6d %9.1f" [$inst getName] [[$inst getMaster] getName] $level \
      [llength $loads] [half_perimeter $loads $x $y]]
  }
  close $report
  puts "Reset trees: [llength $::reset_cells] cells and [llength $nets] nets fixed and held, largest legalization\
    move [to_um $worst] um ($worst_name)"
}
