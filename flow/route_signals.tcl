read_db $::env(ROUTE_INPUT_DB)

# HELD TRUNKS
set held 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {[$net isSpecial] && $rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    incr held
  }
}
if {$held == 0} {
  error "$::env(ROUTE_INPUT_DB) holds no clock trunk"
}
puts "Signal route: $held clock trunk nets held"

# SIGNAL ROUTE
# The range is set again here because the database may still carry the trunk route's narrowed range.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set arguments [list -output_drc $::env(ROUTE_DRC_REPORT) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$arguments

# ANTENNAS
set rounds 1
if {[repair_antennas]} {
  detailed_route {*}$arguments
}
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed -verbose]} {
  error "the signal route left nets unrouted"
}

write_db $::env(ROUTE_OUTPUT_DB)
