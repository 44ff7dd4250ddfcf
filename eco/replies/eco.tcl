# SESSION
# Sign-off reads the slow corner with 12% more wire capacitance than the flow's extraction, so slew and
# capacitance are repaired 20% inside their limits, as in the frozen ECO.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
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
set_dont_use $::env(DONT_USE_CELLS)
package require json
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
set handle [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle
set micron [$block getDbUnitsPerMicron]
set fanout_limit 8

# The database keeps the brackets of a flattened name escaped, as the netlist reader gave them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}
puts "Release 1.5 ECO start"
source $flow_dir/stage_timing.tcl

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
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $connections
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set places_before [eco_instances $block]
set connections_before [eco_connections $block]

# HELD STRUCTURES
# Clock trunks, their cells and the reset trees stay as built. A reset leaf that takes a new pin is released
# below and held again at the end.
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

# The global router keeps the start's guides and routes again, at the end, every net that the ECO makes or
# changes, so it starts before the first edit.
source $flow_dir/global_route_setup.tcl
global_route -start_incremental

# NEW REGISTERS
# The patched synthesis maps plain flip-flops, and the frozen flow swaps each for its scan twin.
set new_nets [dict create]
set new_insts {}
proc new_net {name} {
  global block new_nets
  if {![dict exists $new_nets $name]} {
    if {[find_net $name] ne "NULL"} {
      error "net $name already exists in the start database"
    }
    dict set new_nets $name [odb::dbNet_create $block [db_name $name]]
  }
  return [dict get $new_nets $name]
}

set register_nets [dict create]
foreach register [dict get $patch new_registers] {
  set name [dict get $register name]
  set master_name [string map {sg13g2_df sg13g2_sdf} [dict get $register master]]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend new_insts $inst
  lassign [dict get $register output] pin net_name
  [$inst findITerm $pin] connect [new_net $net_name]
  dict set register_nets "$name/$pin" $net_name
}

# COPIED CONES
set cell_count 0
foreach cell [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  lappend new_insts $inst
  lassign [dict get $cell output] pin net_name
  [$inst findITerm $pin] connect [new_net $net_name]
  incr cell_count
}

# A reset tree root that takes a new driver keeps its old function on a net of the old driver's.
set old_function_nets [dict create]
proc old_function_net {root} {
  global old_function_nets
  if {![dict exists $old_function_nets $root]} {
    dict set old_function_nets $root [new_net eco_replies_old_[dict size $old_function_nets]]
  }
  return [dict get $old_function_nets $root]
}

proc reference_net {reference} {
  global block register_nets
  set kind [lindex [dict keys $reference] 0]
  set value [dict get $reference $kind]
  switch $kind {
    old {
      return [old_function_net $value]
    }
    new {
      if {[dict exists $register_nets $value]} {
        set value [dict get $register_nets $value]
      }
      return [new_net $value]
    }
    net {
      set net [find_net $value]
    }
    port {
      set net [[$block findBTerm $value] getNet]
    }
    pin {
      set net [[[find_inst [lindex $value 0]] findITerm [lindex $value 1]] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "no start net for $reference"
  }
  return $net
}

foreach cell [dict get $patch cells] {
  set inst [find_inst [dict get $cell name]]
  dict for {pin reference} [dict get $cell inputs] {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}
foreach register [dict get $patch new_registers] {
  set inst [find_inst [dict get $register name]]
  dict for {pin reference} [dict get $register inputs] {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

# CHANGED REGISTERS
set old_nets {}
set dead_drivers {}
foreach connection [dict get $patch connections] {
  set iterm [[find_inst [dict get $connection inst]] findITerm [dict get $connection pin]]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [reference_net [dict get $connection net]]
}
puts "Release 1.5 ECO: [llength [dict get $patch new_registers]] registers and $cell_count cells added, [llength $old_nets] register inputs reconnected"

# NEW DRIVERS
# A net that takes a new function keeps its loads, buffers and wires, and takes the new gate's output in place
# of the old driver's: the root of a reset tree whose reset pins all change, and each changed point of the
# logic that the patch found. Pins of a reset tree that keep the old function move to the old driver on a net
# of their own, and the old driver goes only if nothing is left on it.
set old_drivers {}
set anchors [dict create]
foreach redrive [dict get $patch redrives] {
  set root [find_net [dict get $redrive root]]
  if {$root eq "NULL"} {
    error "no net [dict get $redrive root] in the start database"
  }
  set new_net [reference_net [dict get $redrive net]]
  set new_driver [net_output_iterm $new_net]
  if {$new_driver eq "NULL" || [llength [$new_net getBTerms]] != 0} {
    error "the new driver of [$root getName] is not a copied gate"
  }

  set old_driver [net_output_iterm $root]
  if {$old_driver eq "NULL"} {
    error "net [$root getName] has no driver"
  }
  # A held root is not repaired, and the new gate drives its tree more weakly than the old driver did (0.9006 ns
  # at the tree's buffers against the 0.9 ns limit), so a buf_8 at the old driver's place drives the root.
  set root_buffer NULL
  if {[$root isDoNotTouch]} {
    set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_replies_root_buffer_[llength $new_insts]]
    lappend new_insts $root_buffer
    dict set anchors [$root_buffer getName] [centre [$old_driver getInst]]
  }
  set held [$root isDoNotTouch]
  $root setDoNotTouch 0
  # Copied gates that read the new function read it from the net.
  foreach iterm [$new_net getITerms] {
    if {$iterm ne $new_driver} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  $old_driver disconnect
  $new_driver disconnect
  if {$root_buffer eq "NULL"} {
    $new_driver connect $root
  } else {
    set buffer_net [new_net [$root_buffer getName]_in]
    $new_driver connect $buffer_net
    [$root_buffer findITerm A] connect $buffer_net
    [$root_buffer findITerm X] connect $root
  }
  $root setDoNotTouch $held
  dict unset new_nets [$new_net getName]
  odb::dbNet_destroy $new_net
  if {[llength [dict get $redrive keep]] == 0 && ![dict exists $old_function_nets [dict get $redrive root]]} {
    lappend old_drivers [$old_driver getInst]
  } else {
    set keep_net [old_function_net [dict get $redrive root]]
    $old_driver connect $keep_net
    foreach entry [dict get $redrive keep] {
      set iterm [[find_inst [lindex $entry 0]] findITerm [lindex $entry 1]]
      lappend old_nets [$iterm getNet]
      set from_net [$iterm getNet]
      set from_held [$from_net isDoNotTouch]
      $from_net setDoNotTouch 0
      $iterm disconnect
      $from_net setDoNotTouch $from_held
      $iterm connect $keep_net
      puts "Release 1.5 ECO new driver: [lindex $entry 0]/[lindex $entry 1] moved from [$from_net getName] to [$keep_net getName] on [[$old_driver getInst] getName]"
    }
  }
  puts "Release 1.5 ECO new driver: [$root getName] now driven by [[$new_driver getInst] getName] ([[[$new_driver getInst] getMaster] getName]) in place of [[$old_driver getInst] getName]"
}
foreach inst $old_drivers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  puts "Release 1.5 ECO: old driver [$inst getName] removed"
  lappend dead_drivers [$inst getName]
  odb::dbInst_destroy $inst
}

# DEAD GATES
# A gate whose outputs no longer reach any pin is removed, and so on back through its inputs. Antenna diodes
# on such a net go with it.
# Nets are kept by name, since one can reach the list twice and be destroyed the first time.
set dead $dead_drivers
set work [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $work] > 0} {
  set net [find_net [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getSigType] ne "SIGNAL" || [input_loads $net] > [llength [lsearch -all -inline -glob [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] sg13g2_antennanp]]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend dead [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lappend dead [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend work {*}$inputs
}
puts "Release 1.5 ECO: [llength $dead] dead cells removed: [lsort $dead]"

# PLACES
# Each new cell goes to the mean of the pins that it connects, taken over the placed pins first and then
# repeated with the new cells' places, so that a chain of new gates spreads between its ends.
set targets [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $targets [$other_inst getName]]} {
          lassign [dict get $targets [$other_inst getName]] x y
        } elseif {[$other_inst getPlacementStatus] ne "NONE" && $other_inst ni $new_insts} {
          lassign [centre $other_inst] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set targets [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
# Held nets are not buffered by the repair below, so a new cell that drives a held net takes the old driver's
# place, and one that reads a held net sits beside that net's driver. The new cell's other nets, which repair
# may buffer, then make the distance.
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $anchors $name]} {
    dict set targets $name [dict get $anchors $name]
    puts "Release 1.5 ECO: $name placed at the old driver of its held output net"
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    set driver_iterm [net_output_iterm $net]
    if {$driver_iterm eq "NULL"} {
      continue
    }
    set driver [$driver_iterm getInst]
    if {$driver ni $new_insts && [$driver getPlacementStatus] ne "NONE"} {
      dict set targets $name [centre $driver]
      puts "Release 1.5 ECO: $name placed beside [$driver getName], the driver of its held input net [$net getName]"
      break
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $targets [$inst getName]]} {
    error "no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}[dict get $targets [$inst getName]]
  $inst setPlacementStatus PLACED
}

# CLOCKS
# A new register hangs on a final of its siblings' clock with free fanout, nearest first: the gate's finals
# for a gated register, and a final of the free tree for a free-running one, never an LO or SRAM final. Every
# register sink of clk_smp is eight cells from the port, and so is every new one.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "no clock input on [$inst getName]"
}

proc clock_path {net} {
  set path {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    lappend path $driver
    set net [clock_input $driver]
  }
  return $path
}

proc register_finals {net stop_at_gates} {
  # Nets below net, through buffers (and gates unless told to stop), that drive register clock pins
  set finals {}
  set work [list $net]
  while {[llength $work] > 0} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match sg13g2_antenna* [$master getName]]} {
        continue
      }
      if {[$master isSequential] && ![is_clock_gate $inst]} {
        if {$current ni $finals} {
          lappend finals $current
        }
        continue
      }
      if {[is_clock_gate $inst] && ($stop_at_gates || [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL"} {
        lappend work $output
      }
    }
  }
  return $finals
}

set clock_port [[$block findBTerm clk_smp] getNet]
set new_clock_finals [dict create]
foreach register [dict get $patch new_registers] {
  set name [dict get $register name]
  set inst [find_inst $name]
  set clock [dict get $register clock]
  if {[dict exists $clock port]} {
    set candidates [register_finals $clock_port 1]
  } else {
    set gates {}
    foreach sibling [dict get $clock siblings] {
      foreach driver [clock_path [[[find_inst $sibling] findITerm CLK] getNet]] {
        if {[is_clock_gate $driver] && $driver ni $gates} {
          lappend gates $driver
        }
      }
    }
    if {[llength $gates] != 1} {
      error "the siblings of $name sit under [llength $gates] clock gates"
    }
    set candidates [register_finals [[output_iterm [lindex $gates 0]] getNet] 0]
  }
  set best NULL
  foreach net $candidates {
    if {[input_loads $net] >= $fanout_limit || [llength [clock_path $net]] != 8} {
      continue
    }
    set d [distance [dict get $targets [$inst getName]] [centre [net_driver $net]]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "no final of its clock with free fanout for $name"
  }
  [$inst findITerm CLK] connect $best
  dict set new_clock_finals $name [$best getName]
  puts "Release 1.5 ECO clock: $name on [$best getName], [format %.1f [expr {$best_distance / double($micron)}]] um from its final, [input_loads $best] loads"
}

# RESETS
# A new register takes its reset from the nearest leaf of its siblings' reset tree with free fanout within
# 100 um. The reset trees are packed at the fanout limit, so where no leaf has room the registers get new
# leaf buffers of eight loads at most, placed at their centre and fed from the nearest net of the same tree
# one level up with room, so that every reset pin stays the same number of buffers from the launcher. A net
# that takes a new pin is released for the connection and held again, and its wires are routed again below.
proc reset_path {net} {
  # Buffers from the net up to the tree's source, nearest first
  set path {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [list $path $driver]
    }
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
}

proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

set reset_reach [expr {round(100.0 * $micron)}]
set released_leaves [dict create]
set pending_resets {}
foreach register [dict get $patch new_registers] {
  set name [dict get $register name]
  set inst [find_inst $name]
  set leaves [dict create]
  foreach sibling [dict get $register reset siblings] {
    set net [[[find_inst $sibling] findITerm RESET_B] getNet]
    dict set leaves [$net getName] $net
  }
  set best NULL
  dict for {leaf_name net} $leaves {
    if {[input_loads $net] >= $fanout_limit || ![$net isDoNotTouch]} {
      continue
    }
    set d [distance [dict get $targets [$inst getName]] [centre [net_driver $net]]]
    if {$d <= $reset_reach && ($best eq "NULL" || $d < $best_distance)} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    lappend pending_resets [list $inst [dict values $leaves]]
    continue
  }
  connect_held [$inst findITerm RESET_B] $best
  dict set released_leaves [$best getName] $best
  puts "Release 1.5 ECO reset: $name on [$best getName], [format %.1f [expr {$best_distance / double($micron)}]] um from its driver, [input_loads $best] loads"
}

if {[llength $pending_resets] > 0} {
  # The level above the leaves: the input nets of the siblings' leaf buffers, at the siblings' depth
  set sibling_leaves [lindex $pending_resets 0 1]
  lassign [reset_path [lindex $sibling_leaves 0]] path source
  set depth [llength $path]
  set leaf_master [[lindex $path 0] getMaster]
  set upper [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set leaf [net_driver [$iterm getNet]]
    if {$leaf eq "NULL" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      continue
    }
    set net [[$leaf findITerm A] getNet]
    if {![dict exists $upper [$net getName]]} {
      dict set upper [$net getName] $net
    }
  }
  set feeds {}
  dict for {upper_name net} $upper {
    lassign [reset_path $net] upper_path upper_source
    if {$upper_source eq $source && [llength $upper_path] == $depth - 1} {
      lappend feeds $net
    }
  }
  set pending [lsort -command {apply {{a b} {
    global targets
    expr {[lindex [dict get $targets [[lindex $a 0] getName]] 0] - [lindex [dict get $targets [[lindex $b 0] getName]] 0]}
  }}} $pending_resets]
  set group_count 0
  for {set first 0} {$first < [llength $pending]} {incr first $fanout_limit} {
    set group [lrange $pending $first [expr {$first + $fanout_limit - 1}]]
    set xs {}
    set ys {}
    foreach entry $group {
      lassign [dict get $targets [[lindex $entry 0] getName]] x y
      lappend xs $x
      lappend ys $y
    }
    set centre_point [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    set best NULL
    foreach net $feeds {
      if {[input_loads $net] >= $fanout_limit} {
        continue
      }
      set d [distance $centre_point [centre [net_driver $net]]]
      if {$best eq "NULL" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    if {$best eq "NULL"} {
      error "no reset net with free fanout one level above the leaves"
    }
    set leaf_name eco_replies_reset_$group_count
    set leaf [odb::dbInst_create $block $leaf_master $leaf_name]
    set leaf_net [new_net ${leaf_name}_rst]
    [$leaf findITerm X] connect $leaf_net
    connect_held [$leaf findITerm A] $best
    dict set released_leaves [$best getName] $best
    foreach entry $group {
      [[lindex $entry 0] findITerm RESET_B] connect $leaf_net
    }
    dict set targets $leaf_name $centre_point
    $leaf setLocation {*}$centre_point
    $leaf setPlacementStatus PLACED
    lappend new_insts $leaf

    # global_connect passes over do-not-touch cells, so the leaf gets its supplies before it is held.
    global_connect
    foreach iterm [$leaf getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "$leaf_name has no net on its supply pin [[$iterm getMTerm] getName]"
      }
    }
    $leaf setDoNotTouch 1
    $leaf_net setDoNotTouch 1
    puts "Release 1.5 ECO reset: $leaf_name ([$leaf_master getName]) for [llength $group] registers on [$best getName], [format %.1f [expr {$best_distance / double($micron)}]] um from its driver, [input_loads $best] loads, [expr {$depth}] buffers from [$source getName]"
    incr group_count
  }
}

# SCAN
# Each new register joins a clk_smp chain right after the nearest scan flop of the start, among the chains
# that stay within four flops of the shortest, since the chains are balanced to within one flop a chain.
# Its shift enable is the nearest scan flop's with room on its net.
proc scan_next {flop} {
  return [scan_follow [[$flop findITerm Q] getNet]]
}

proc scan_follow {start} {
  # The chain's next scan data pin on a net, through buffers
  set work [list $start]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        lappend work [[output_iterm [$iterm getInst]] getNet]
      }
    }
  }
  return NULL
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $inst ni $new_insts} {
    if {[[$inst findITerm CLK] getNet] ne "NULL"} {
      lappend scan_flops $inst
    }
  }
}
proc by_distance {target a b} {
  return [expr {[distance $target [centre $a]] - [distance $target [centre $b]]}]
}

set chain_of [dict create]
set chain_length [dict create]
set chain_root [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set length 0
  set iterm [scan_follow [$bterm getNet]]
  dict set chain_root $index [lindex [clock_path [[[$iterm getInst] findITerm CLK] getNet]] end]
  while {$iterm ne "NULL"} {
    dict set chain_of [[$iterm getInst] getName] $index
    incr length
    set iterm [scan_next [$iterm getInst]]
  }
  dict set chain_length $index $length
}
puts "Release 1.5 ECO scan chains before: $chain_length"
set balance 4

set stitched [dict create]
foreach register [dict get $patch new_registers] {
  set name [dict get $register name]
  set inst [find_inst $name]
  set clock_root [lindex [clock_path [[$inst findITerm CLK] getNet]] end]
  set shortest {}
  dict for {chain root} $chain_root {
    if {$root eq $clock_root} {
      lappend shortest [dict get $chain_length $chain]
    }
  }
  set shortest [tcl::mathfunc::min {*}$shortest]
  set best NULL
  foreach flop $scan_flops {
    if {[dict exists $stitched [$flop getName]] || ![dict exists $chain_of [$flop getName]]} {
      continue
    }
    set d [distance [dict get $targets [$inst getName]] [centre $flop]]
    if {$best ne "NULL" && $d >= $best_distance} {
      continue
    }
    set chain [dict get $chain_of [$flop getName]]
    if {[dict get $chain_length $chain] + 1 > $shortest + $balance} {
      continue
    }
    if {[lindex [clock_path [[$flop findITerm CLK] getNet]] end] ne $clock_root} {
      continue
    }
    set next [scan_next $flop]
    if {$next eq "NULL"} {
      continue
    }
    set best $flop
    set best_distance $d
    set best_next $next
  }
  if {$best eq "NULL"} {
    error "no scan flop to follow for $name"
  }
  set chain_net [$best_next getNet]
  $best_next disconnect
  $best_next connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $chain_net
  set enable NULL
  foreach flop [lsort -command [list by_distance [dict get $targets [$inst getName]]] $scan_flops] {
    set net [[$flop findITerm SCE] getNet]
    if {[input_loads $net] < $fanout_limit} {
      set enable $net
      break
    }
  }
  if {$enable eq "NULL"} {
    error "no shift enable net with free fanout for $name"
  }
  [$inst findITerm SCE] connect $enable
  dict set stitched [$best getName] 1
  dict set stitched $name 1
  set chain [dict get $chain_of [$best getName]]
  dict set chain_of [$inst getName] $chain
  dict incr chain_length $chain
  puts "Release 1.5 ECO scan: $name in chain $chain after [$best getName], [format %.1f [expr {$best_distance / double($micron)}]] um away"
}
puts "Release 1.5 ECO scan chains after: $chain_length"

# FILL WINDOWS
# Filler cells are taken out only where new cells go: a window round each target, two cell widths and 10 um
# to either side and three rows up and down, since the free sites between the placed cells are short.
set window_x [expr {round(10.0 * $micron)}]
set window_y [expr {round(11.4 * $micron)}]
proc clear_windows {insts} {
  global block window_x window_y removed_fill
  set windows {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set reach [expr {$window_x + 2 * [[$inst getMaster] getWidth]}]
    lappend windows [list [expr {$x - $reach}] [expr {$y - $window_y}] [expr {$x + $reach}] [expr {$y + $window_y}]]
  }
  foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict incr removed_fill [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}
set removed_fill [dict create]
clear_windows $new_insts

# LEGALIZATION
# Every cell of the start is locked, so that only new cells move.
proc legalize {} {
  global block places_before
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
}
legalize
set largest 0
foreach inst $new_insts {
  set d [distance [dict get $targets [$inst getName]] [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]]]
  set largest [expr {max($largest, $d)}]
}
puts "Release 1.5 ECO: new cells legalized, largest move [format %.1f [expr {$largest / double($micron)}]] um"

# REPAIR OF THE NEW AND CHANGED NETS
# Every other net is held, so that repair buffers and resizes only what the ECO touched.
set connections_now [eco_connections $block]
set touched_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne [dict get $connections_now $name]} {
    lappend touched_nets $net
  }
}
foreach net $touched_nets {
  if {$net in $trunk_nets} {
    error "the ECO changed clock trunk net [$net getName]"
  }
}
set held_signals {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && $net ni $touched_nets && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_signals $net
  }
}
# Start cells with an input on a touched net that gained a pin stay free, since a buffer in front of a load
# reconnects its pin. Every other start cell is held, so that the repair buffers the loads of a net that a start
# cell drives and never resizes the cell.
set touched_names [dict create]
foreach net $touched_nets {
  set name [$net getName]
  if {![dict exists $connections_before $name]} {
    dict set touched_names $name 1
    continue
  }
  foreach pin [dict get $connections_now $name] {
    if {$pin ni [dict get $connections_before $name]} {
      dict set touched_names $name 1
      break
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts || [$inst isDoNotTouch]} {
    continue
  }
  set on_touched 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [dict exists $touched_names [[$iterm getNet] getName]]} {
      set on_touched 1
      break
    }
  }
  if {!$on_touched} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
puts "Release 1.5 ECO: [llength $touched_nets] nets touched, repair limited to them"

# The resizer has no extraction for the new nets, so this round repairs slew, capacitance and fanout on
# placement estimates. Timing is repaired on the extraction of the routed round.
estimate_parasitics -placement
source $flow_dir/release_test_pins.tcl
repair_design_helper
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach net $held_signals {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# Repair buffers need sites too.
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]] && $inst ni $new_insts} {
    lappend repair_insts $inst
  }
}
clear_windows $repair_insts
legalize
puts "Release 1.5 ECO: [llength $repair_insts] repair cells, fill removed by master: $removed_fill"

# TOUCHED NETS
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
puts "Release 1.5 ECO: nets to route: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_replies_congestion.rpt

# The touched nets are the timing round's to repair.
set handle [open $::env(RESULTS_DIR)/6_0_replies_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle
set handle [open $::env(RESULTS_DIR)/6_0_replies_touched.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && (![dict exists $connections_before $name] || [dict get $connections_before $name] ne [dict get $connections_now $name])} {
    puts $handle $name
  }
}
close $handle
estimate_parasitics -global_routing
puts "Release 1.5 ECO after global route"
source $flow_dir/stage_timing.tcl
orfs_write_db $::env(RESULTS_DIR)/6_0_replies_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_replies.sdc
