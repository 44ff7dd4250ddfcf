# ROWS UNDER MACROS
# cut_rows leaves some rows across the top of each SRAM whole, and the power grid then draws their Metal1
# rails over the SRAM's own Metal1. Every row is split here around each macro with a 2 um margin, as
# cut_rows does for the other rows.
set block [ord::get_db_block]
set margin [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc macro_across {row macros margin} {
  set box [$row getBBox]
  foreach macro $macros {
    if {[$box xMin] < [$macro xMax] + $margin && [$macro xMin] - $margin < [$box xMax]
        && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
      return $macro
    }
  }
  return ""
}

set split 0
set pending [$block getRows]
while {[llength $pending] > 0} {
  set row [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set macro [macro_across $row $macros $margin]
  if {$macro eq ""} {
    continue
  }
  lassign [$row getOrigin] x y
  set pitch [$row getSpacing]
  set sites [$row getSiteCount]
  set site [$row getSite]
  set orient [$row getOrient]
  set name [$row getName]
  set left_sites [expr {max(0, ([$macro xMin] - $margin - $x) / $pitch)}]
  set right_start [expr {$x + (([$macro xMax] + $margin - $x + $pitch - 1) / $pitch) * $pitch}]
  set right_sites [expr {max(0, $sites - ($right_start - $x) / $pitch)}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    lappend pending [odb::dbRow_create $block ${name}_l $site $x $y $orient HORIZONTAL $left_sites $pitch]
  }
  if {$right_sites > 0} {
    lappend pending [odb::dbRow_create $block ${name}_r $site $right_start $y $orient HORIZONTAL $right_sites $pitch]
  }
  incr split
}
puts "Rows split around macros: $split"
