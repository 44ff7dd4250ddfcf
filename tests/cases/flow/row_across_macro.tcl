# A row laid across the plan SRAM, as cut_rows leaves some rows at the top of the north row.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {^u_plan_ram[./]u_macro$} [$inst getName]]} {
    set macro [$inst getBBox]
  }
}
set row [lindex [$block getRows] 0]
set pitch [$row getSpacing]
set core [$block getCoreArea]
set sites [expr {([$core xMax] - [$core xMin]) / $pitch}]
odb::dbRow_create $block ROW_ACROSS [$row getSite] [$core xMin] [expr {[$macro yMax] - 2 * [[$row getSite] getHeight]}] MX HORIZONTAL $sites $pitch

write_db $::env(BAD_ODB)
