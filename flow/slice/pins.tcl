# Engine and scan chain ports face the engine on the west, every other port
# the top on the east. The clock pin sits at the middle of the east edge,
# where the slice's own tree starts, and scan_en beside it, since the top
# drives it from the south centre. Pins go on after the grid, since the placer
# then keeps them off the M6 straps.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# The macros block M1 to M4 and leave M6 the only horizontal layer over the
# row, so the ports of both edges keep to the upper two thirds of the edge.
# Those beside the upper half of the row reach the logic up the strip that
# the placement keeps free at each end of the row.
set row_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax] / double($dbu))}]
  }
}
set pin_gap 2.0
set pin_span [format "%.2f-%.2f" [expr {$row_top / 2}] [expr {$die_height - $pin_gap}]]

set west_ports {}
set east_ports {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in {clk scan_en}} {
    continue
  }
  if {[string match eng_* $name] || [string match scan_* $name]} {
    lappend west_ports $name
  } else {
    lappend east_ports $name
  }
}
clear_io_pin_constraints
set_io_pin_constraint -region left:$pin_span -pin_names $west_ports
set_io_pin_constraint -region right:$pin_span -pin_names $east_ports
set clock_y [expr {$die_height / 2}]
place_pin -pin_name clk -layer M4 -location "$die_width $clock_y" -force_to_die_boundary
place_pin -pin_name scan_en -layer M4 -location "$die_width [expr {$clock_y - 0.96}]" -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2
