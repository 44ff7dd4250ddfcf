read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  global micron
  format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]
}
set outline [microns [$block getDieArea]]

# NETLISTS
# Both netlists leave out the fill cells, which hold no devices, and keep the antenna diodes, whose pins load
# the nets of the SPEF. The second one adds the supply connections of every cell for chip LVS.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $spacers $::env(VIEWS_PG_NETLIST)

# ABSTRACT
# The stock abstract obstructs all seven layers over the whole block and gives each supply its TopMetal2 straps
# but only 1.64 um stubs of its TopMetal1 stripes at the edge. The chip may route TopMetal1 and TopMetal2 across
# the block between our stripes, so the obstruction is cut to Metal1 to Metal5 and each supply pin takes every
# TopMetal1 and TopMetal2 stripe of its net.
set stock [file join $::env(VIEWS_WORK) mrx_core_stock.lef]
write_abstract_lef -bloat_occupied_layers $stock

set supply_layers {TopMetal1 TopMetal2}
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in $supply_layers} {
        dict lappend shapes $layer [microns $box]
      }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $shapes $layer]} {
      error "supply net [$net getName] has no stripe on $layer"
    }
  }
  dict set supplies [$net getName] [list [$net getSigType] $shapes]
}

set source [open $stock]
set lines [split [read $source] \n]
close $source
set kept {}
set skip ""
foreach line $lines {
  if {$skip ne ""} {
    if {[string trim $line] eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> pin] && [dict exists $supplies $pin]} {
    set skip "END $pin"
    continue
  }
  if {[string trim $line] eq "OBS"} {
    set skip "END"
    continue
  }
  if {$line eq "END mrx_core"} {
    dict for {net supply} $supplies {
      lassign $supply use shapes
      lappend kept "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
      foreach layer $supply_layers {
        lappend kept "      LAYER $layer ;"
        foreach rect [lsort -unique -dictionary [dict get $shapes $layer]] {
          lappend kept "        RECT  $rect ;"
        }
      }
      lappend kept "    END" "  END $net"
    }
    lappend kept "  OBS"
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      lappend kept "    LAYER $layer ;" "     RECT  $outline ;"
    }
    lappend kept "  END"
  }
  lappend kept $line
}
set target [open $::env(VIEWS_LEF) w]
puts -nonewline $target [join $kept \n]
close $target
