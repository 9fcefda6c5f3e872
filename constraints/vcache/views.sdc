set constraint_dir [file dirname [info script]]

source $constraint_dir/core_clock.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/ports.sdc
source $constraint_dir/reset.sdc

# scan enable
# As in flow.sdc, whose constraints these are less the inputs' driving cell, which a timing model would
# count into every arc. scan_en changes only between shifts at the tester's 100 MHz, so its paths are
# bounded by half a shift cycle.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
