# CORNERS
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# MODE
# The port budgets name the register nearest the mean clock arrival, which is chosen on the built tree and must
# hold at all three corners, so the committed SDC is read here with every corner loaded and written out flat.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp -digits 4 $::env(VIEWS_SDC)

# INPUT SLEWS
# The timing models are written without driving cells, so they are characterized instead at the slew that the
# SDC's driving cell gives at each input pin, one file for each corner.
if {[info exists ::env(VIEWS_SLEWS)]} {
  foreach corner $corners {
    set target [open [string map [list CORNER $corner] $::env(VIEWS_SLEWS)] w]
    foreach port [all_inputs] {
      sta::redirect_string_begin
      report_slews -scenes $corner -digits 4 $port
      set text [sta::redirect_string_end]
      if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
        error "no slew at [get_name $port] in $corner: $text"
      }
      set name "\[get_ports {[get_name $port]}\]"
      puts $target "set_input_transition -rise -min $rise_min $name"
      puts $target "set_input_transition -rise -max $rise_max $name"
      puts $target "set_input_transition -fall -min $fall_min $name"
      puts $target "set_input_transition -fall -max $fall_max $name"
    }
    close $target
  }
}
