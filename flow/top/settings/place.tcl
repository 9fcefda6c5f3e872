# global placement
set place_density   0.60

# depth of the strip under the north edge that holds the attribute port registers
set attr_port_depth 10.0

# reports
set report_paths    20

