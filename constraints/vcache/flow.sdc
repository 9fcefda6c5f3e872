set constraint_dir [file dirname [info script]]

source $constraint_dir/core_clock.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/drivers.sdc
source $constraint_dir/ports.sdc
source $constraint_dir/reset.sdc

# scan enable
# scan_en is left free in the flow, so that repair builds its tree and fixes hold on the shift paths.
# It is timed from the clock edge, because it also opens the slice chains to scan_out through one gate.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
