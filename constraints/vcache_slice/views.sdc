set constraint_dir [file dirname [info script]]

source $constraint_dir/core_clock.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/ports.sdc

# scan enable
# scan_en is left free in the flow, so that repair builds its tree and fixes hold on the shift paths.
# It takes the engine inputs' budget.
set_input_delay {*}$outside -max 341 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
