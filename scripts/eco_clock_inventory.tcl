proc fail {message} {
  if {[info exists ::report]} {
    close $::report
    file delete $::env(INVENTORY_REPORT)
  }
  puts stderr "INVENTORY FAIL $message"
  exit 1
}
foreach name {INVENTORY_DB INVENTORY_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(INVENTORY_DB)]} {
  fail "cannot read $::env(INVENTORY_DB)"
}

# DATABASE AND LIBERTY
read_db $::env(INVENTORY_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {[info exists ::env(INVENTORY_LIBS)] && $::env(INVENTORY_LIBS) ne ""} {
  set libs $::env(INVENTORY_LIBS)
} else {
  set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
      }
    }
  }
}
foreach lib $libs {
  if {![file readable $lib]} {
    fail "cannot read $lib"
  }
  read_liberty $lib
}

# The slow Liberty sets a single default fanout limit on every output pin, so the limit of the worst
# check is the limit of every clock net.
set limit [expr {int([sta::max_fanout_check_limit])}]
if {$limit <= 0 || $limit > 1000} {
  fail "no fanout limit found in the Liberty"
}

# SIBLING GROUPS
# A group is a list of parts, and a part is a list of instance patterns and the number of new registers
# placed beside them. The point gate's current_index register carries the name of the port it drives,
# hist_wr_addr, in the netlist.
set groups [dict create \
  sequencer {{{u_sequencer/lock_lost$*} 4} {{u_sequencer/closing_lock_lost$*} 4} {{u_sequencer/ended_flags*} 4}} \
  point_gate {{{u_tracker/current_flags* u_tracker/hist_wr_addr* u_tracker/drift_applied$*} 4}} \
  record_gate {{{u_tracker/rec_flags* u_tracker/rec_index*} 4}}]
foreach name [dict keys $groups] {
  set variable INVENTORY_[string toupper $name]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set groups $name $::env($variable)
  }
  foreach part [dict get $groups $name] {
    if {[llength $part] != 2 || ![string is integer -strict [lindex $part 1]]} {
      fail "$variable part \"$part\" is not a pattern list and a count"
    }
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc input_pins {net} {
  set count 0
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}
proc distance {inst point} {
  lassign [centre $inst] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}
proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# CLK_SMP TREE WALK
# The walk runs down from the port. Buffers and clock gates pass the clock on, a gate starts a branch of
# its own, and a buffer that drives register or SRAM clock pins is a final.
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}
set buffer_masters [dict create]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set cell [get_lib_cells -quiet */$master]
  dict set buffer_masters $master [expr {[llength $cell] > 0 && [get_property $cell is_buffer]}]
}

set level [dict create]
set branch [dict create]
set register_depth [dict create]
set register_driver [dict create]
set final_registers [dict create]
set final_macros [dict create]
set gate_masters [dict create]
set tree_nets {}
set pending [list [list [[$block findBTerm clk_smp] getNet] NULL -1 free]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net driver driver_level driver_branch
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr final_macros $driver
      continue
    }
    if {[dict exists $register_pins $iterm]} {
      dict set register_depth $iterm [expr {$driver_level + 1}]
      dict set register_driver $iterm $driver
      dict incr final_registers $driver
      continue
    }
    set output [output_net $inst]
    if {$output eq "NULL"} {
      continue
    }
    set inst_branch $driver_branch
    if {![dict get $buffer_masters [$master getName]]} {
      set inst_branch [$inst getName]
      dict incr gate_masters [$master getName]
    }
    dict set level $inst [expr {$driver_level + 1}]
    dict set branch $inst $inst_branch
    lappend pending [list $output $inst [expr {$driver_level + 1}] $inst_branch]
  }
}
if {[dict size $final_registers] == 0} {
  fail "no register found below clk_smp"
}

# FINAL KINDS
# Most registers sit at one depth. Free finals one level above that are the early LO finals.
set depth_counts [dict create]
dict for {iterm cells} $register_depth {
  dict incr depth_counts $cells
}
set depth [lindex [lsort -integer -decreasing -stride 2 -index 1 $depth_counts] 0]
set final_level [expr {$depth - 1}]
set kind [dict create]
foreach final [lsort -unique [concat [dict keys $final_registers] [dict keys $final_macros]]] {
  if {$final eq "NULL" || ![dict get $buffer_masters [[$final getMaster] getName]]} {
    continue
  }
  if {[dict exists $final_macros $final]} {
    dict set kind $final sram
  } elseif {[dict get $branch $final] ne "free"} {
    dict set kind $final gated
  } elseif {[dict get $level $final] == $final_level} {
    dict set kind $final free
  } else {
    dict set kind $final lo
  }
  if {![dict exists $final_registers $final]} {
    dict set final_registers $final 0
  }
}
set next_final 0
foreach inst [$block getInsts] {
  if {[regexp {^ctree_final_([0-9]+)$} [$inst getName] -> index]} {
    set next_final [expr {max($next_final, $index + 1)}]
  }
}

# REPORT
file mkdir [file dirname $::env(INVENTORY_REPORT)]
set report [open $::env(INVENTORY_REPORT) w]
proc line {text} {
  puts $::report $text
  puts $text
}
proc short {master} {
  return [string map {sg13g2_ ""} [$master getName]]
}
line "Clock load inventory of [file tail $::env(INVENTORY_DB)] (clk_smp)"
line "Fanout limit $limit from the Liberty. Free fanout is the limit less every input pin on the net,"
line "antenna diodes included. A net's level is that of its driver, with the port buffer at level 0."
line "A star marks a final of the siblings, with the number of siblings on it. Distances are Manhattan,"
line "from the siblings' centroid in the table and from the part's own centroid in the proposals."
line ""

# WHOLE TREE
line "WHOLE TREE"
set summary [dict create]
foreach final_kind {free gated lo sram} {
  foreach key {count full fewer free} {
    dict set summary "$final_kind $key" 0
  }
}
dict for {final final_kind} $kind {
  set loads [dict get $final_registers $final]
  set free [expr {$limit - [input_pins [output_net $final]]}]
  dict incr summary "$final_kind count"
  dict incr summary "$final_kind [expr {$loads >= $limit ? "full" : "fewer"}]"
  dict incr summary "$final_kind free" [expr {max(0, $free)}]
}
foreach final_kind {free gated lo} {
  line [format "%-6s finals %5d: %5d with %d loads, %4d with fewer, free fanout %5d" $final_kind \
    [dict get $summary "$final_kind count"] [dict get $summary "$final_kind full"] $limit \
    [dict get $summary "$final_kind fewer"] [dict get $summary "$final_kind free"]]
}
set register_finals [expr {[dict get $summary "free count"] + [dict get $summary "gated count"] + [dict get $summary "lo count"]}]
set full [expr {[dict get $summary "free full"] + [dict get $summary "gated full"] + [dict get $summary "lo full"]}]
set total_free [expr {[dict get $summary "free free"] + [dict get $summary "gated free"] + [dict get $summary "lo free"]}]
line [format "all    finals %5d: %5d with %d loads, %4d with fewer, free fanout %5d (and %d SRAM finals)" \
  $register_finals $full $limit [expr {$register_finals - $full}] $total_free [dict get $summary "sram count"]]
line "register depth: [join [lmap {cells count} [lsort -stride 2 -integer -index 0 $depth_counts] {format "%d at %d cells" $count $cells}] ", "]"
set orphans 0
dict for {iterm driver} $register_driver {
  if {![dict exists $kind $driver]} {
    incr orphans
  }
}
line "registers with no final buffer: $orphans"
line "gates: [join [lmap {master count} $gate_masters {format "%d %s" $count $master}] ", "]"
set crowded {}
foreach net $tree_nets {
  set pins [input_pins $net]
  if {$pins > $limit} {
    lappend crowded "[$net getName] $pins"
  }
}
line "nets over the fanout limit: [llength $crowded][expr {[llength $crowded] > 0 ? " ([join $crowded ", "] pins)" : ""}]"

# SIBLING GROUPS
proc final_row {final point siblings} {
  set net [[$final findITerm A] getNet]
  set driver [driver_of $net]
  lassign [centre $final] x y
  set mark [expr {[dict exists $siblings $final] ? "*[dict get $siblings $final]" : ""}]
  return [format "%-19s %-5s %6.1f %6.1f %4d %4d %5.1f  %-28s %-24s %3d %4d %4d" "[$final getName]$mark" \
    [short [$final getMaster]] $x $y [dict get $::final_registers $final] \
    [expr {$::limit - [input_pins [output_net $final]]}] [distance $final $point] [$net getName] \
    [$driver getName] [dict get $::level $driver] [input_pins $net] [expr {$::limit - [input_pins $net]}]]
}
# Half perimeter of a final, its registers and a new point, in microns.
proc span {final point} {
  lassign [centre $final] left bottom
  lassign [centre $final] right top
  set points [list $point]
  foreach iterm [[output_net $final] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend points [list [expr {[$box xCenter] / double($::micron)}] [expr {[$box yCenter] / double($::micron)}]]
    }
  }
  foreach xy $points {
    lassign $xy x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  return [expr {$right - $left + $top - $bottom}]
}

set reach 150.0
dict for {name parts} $groups {
  line ""
  set part_registers {}
  foreach part $parts {
    set registers {}
    foreach pattern [lindex $part 0] {
      set matched 0
      dict for {iterm unused} $register_pins {
        if {[string match $pattern [[$iterm getInst] getName]]} {
          lappend registers $iterm
          incr matched
        }
      }
      if {$matched == 0} {
        fail "$name pattern $pattern matches no register"
      }
    }
    lappend part_registers $registers
  }

  # Finals of the siblings
  set siblings [dict create]
  set branches {}
  foreach registers $part_registers {
    foreach iterm $registers {
      set register [[$iterm getInst] getName]
      if {![dict exists $register_driver $iterm]} {
        fail "$name register $register is not clocked from clk_smp"
      }
      set final [dict get $register_driver $iterm]
      if {![dict exists $kind $final]} {
        fail "$name register $register has no final buffer on its clock pin"
      }
      dict incr siblings $final
      lappend branches [dict get $branch $final]
    }
  }
  set branches [lsort -unique $branches]
  if {[llength $branches] != 1} {
    fail "$name siblings sit on [llength $branches] clock branches ([join $branches ", "])"
  }
  set group_branch [lindex $branches 0]
  set point [centroid [lmap iterm [concat {*}$part_registers] {$iterm getInst}]]
  set count [tcl::mathop::+ {*}[lmap part $parts {lindex $part 1}]]
  line [format "GROUP %s: %d new registers, branch %s" [string toupper $name] $count \
    [expr {$group_branch eq "free" ? "free clk_smp" : "gate $group_branch"}]]
  line [format "siblings: %d registers on %d finals, centroid %.1f %.1f" \
    [llength [concat {*}$part_registers]] [dict size $siblings] {*}$point]

  # Finals of the branch in reach
  set candidates {}
  dict for {final final_kind} $kind {
    if {$final_kind in {free gated} && [dict get $branch $final] eq $group_branch} {
      lappend candidates [list $final [distance $final $point]]
    }
  }
  set candidates [lsort -real -index 1 $candidates]
  set bands {}
  foreach band {50 100 150} {
    set within 0
    set room 0
    foreach entry $candidates {
      if {[lindex $entry 1] <= $band} {
        incr within
        incr room [expr {max(0, $limit - [input_pins [output_net [lindex $entry 0]]])}]
      }
    }
    lappend bands "$within within $band um (free $room)"
  }
  line "finals of the branch: [join $bands ", "]"
  line [format "%-19s %-5s %6s %6s %4s %4s %5s  %-28s %-24s %3s %4s %4s" final cell x y regs free dist \
    "cluster net" driver lvl pins free]
  foreach entry $candidates {
    lassign $entry final far
    if {$far <= $reach || [dict exists $siblings $final]} {
      line [final_row $final $point $siblings]
    }
  }

  # New registers on finals with room, nearest first
  set room [dict create]
  set net_room [dict create]
  foreach entry $candidates {
    set final [lindex $entry 0]
    dict set room $final [expr {$limit - [input_pins [output_net $final]]}]
    set net [[$final findITerm A] getNet]
    dict set net_room $net [expr {$limit - [input_pins $net]}]
  }
  set fits 1
  foreach part $parts registers $part_registers {
    lassign $part patterns need
    set part_point [centroid [lmap iterm $registers {$iterm getInst}]]
    set taken {}
    foreach entry [lsort -real -index 1 [lmap entry $candidates {list [lindex $entry 0] [distance [lindex $entry 0] $part_point]}]] {
      lassign $entry final far
      if {$need == 0 || $far > $reach} {
        break
      }
      set take [expr {min($need, [dict get $room $final])}]
      if {$take > 0} {
        lappend taken [format "%s %s +%d (%.0f um, span %.0f to %.0f um)" [$final getName] \
          [short [$final getMaster]] $take $far [span $final [centre $final]] [span $final $part_point]]
        dict incr room $final -$take
        incr need -$take
      }
    }
    if {$need > 0} {
      set fits 0
      set nets [lmap net [dict keys $net_room] {list $net [distance [driver_of $net] $part_point]}]
      foreach entry [lsort -real -index 1 $nets] {
        lassign $entry net far
        if {[dict get $net_room $net] > 0} {
          lappend taken [format "new ctree_final_%d +%d on %s (driver %.0f um)" $next_final $need [$net getName] $far]
          dict incr net_room $net -1
          incr next_final
          set need 0
          break
        }
      }
    }
    if {$need > 0} {
      lappend taken "$need left, no cluster net of the branch has room"
    }
    line "new [lindex $part 1] beside [join $patterns " "]: [join $taken ", "]"
  }
  line "fits on existing finals at $depth cells: [expr {$fits ? "yes" : "no"}]"
}
close $report
