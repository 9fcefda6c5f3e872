# Engine and scan ports face the engine on the west, every other port the top
# on the east. The clock pin sits at the middle of the east edge, where the
# slice's own tree starts. Pins go on after the grid, since the placer then
# keeps them off the M6 straps.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

set west_ports {}
set east_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name eq "clk"} {
    continue
  }
  if {[string match eng_* $name] || [string match scan_* $name]} {
    lappend west_ports $name
  } else {
    lappend east_ports $name
  }
}
clear_io_pin_constraints
set_io_pin_constraint -region left:* -pin_names $west_ports
set_io_pin_constraint -region right:* -pin_names $east_ports
place_pin -pin_name clk -layer M4 -location "$die_width [expr {$die_height / 2}]" -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2
