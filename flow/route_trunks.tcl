read_db $::env(ROUTE_INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# TRUNK NETS
# A clock port net with the rule is routed here only when its port pins lie on Metal4 or Metal5. A port on a
# lower layer gets another access point in the narrowed range, and the signal route then stops on the port
# (DRT-0206), so such a net is left to the signal route.
set trunks {}
set ports_left {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  set port_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend port_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[llength [lsearch -all -inline -not -regexp $port_layers {^Metal[45]$}]] > 0} {
    lappend ports_left [$net getName]
    continue
  }
  lappend trunks $net
}
if {[llength $trunks] == 0} {
  error "no clock_trunk net in $::env(ROUTE_INPUT_DB)"
}
puts "Trunk route: [llength $trunks] trunk nets, port nets left to the signal route: $ports_left"

# OTHER GUIDES SET ASIDE
# The detailed router skips a net without guides, so only the trunks are routed.
foreach net $trunks {
  set trunk_ids([$net getId]) 1
}
set guides [dict create]
foreach net [$block getNets] {
  if {[info exists trunk_ids([$net getId])]} {
    continue
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  if {[llength $boxes] > 0} {
    dict set guides [$net getName] $boxes
    $net clearGuides
  }
}
puts "Trunk route: guides of [dict size $guides] other nets set aside"

# TRUNKS ON METAL4 AND METAL5
# Pins on Metal1 are reached through via stacks below the range.
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
set arguments [list -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$arguments

# TRUNK ANTENNAS
# The hold hides the trunks from the antenna repair of the signal route, so they are repaired here, where a
# second route in this session keeps the trunk range.
set rounds 0
while {[set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_1_trunk_antennas.log]] > 0 \
       && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
if {$violations > 0} {
  error "$violations trunk nets keep antenna violations after $rounds repair rounds"
}

# GUIDES RESTORED
dict for {name boxes} $guides {
  set net [$block findNet $name]
  foreach box $boxes {
    lassign $box layer via_layer left bottom right top congested connected jumper
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $left $bottom $right $top] $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

write_db $::env(ROUTE_OUTPUT_DB)
