# global placement
set place_density   0.60

# depth of the strip under the north edge that holds the attribute port registers
set attr_port_depth 14.0

# cells of logic between an attr_* output and the registers behind it: the port buffer and the output
# FIFO's select
set attr_port_logic_depth 3

# depth of the column along each slice's inner edge that holds that slice's boundary registers; the
# switched slices' columns also hold a clamp for each register, and overflowed at 12 um
set boundary_depth  12.0
set boundary_depth_switched 18.0

# reports
set report_paths    20

