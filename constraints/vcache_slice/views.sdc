set constraint_dir [file dirname [info script]]

source $constraint_dir/core_clock.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/ports.sdc

# scan enable
# scan_en is left free in the flow, so that repair builds its tree and fixes hold on the shift paths. Every
# sign-off mode holds it constant by case analysis, and it changes only between shifts at the tester's
# 100 MHz, so its paths are bounded by half a shift cycle instead of the core period.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
