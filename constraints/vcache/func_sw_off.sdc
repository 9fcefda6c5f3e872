set constraint_dir [file dirname [info script]]

source $constraint_dir/core_clock.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/drivers.sdc

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# clamps of slices 2 and 3
# Slices 2 and 3 are off in this mode, and vc_config holds their clamp registers set, so every output of those
# slices is forced idle at the boundary and its paths carry no data. The registers drive QN, which is 0 while clamped.
set_case_analysis 0 [get_pins {u_config.g_engine[2].u_state.clamp$_DFF_P_/QN u_config.g_engine[3].u_state.clamp$_DFF_P_/QN}]

source $constraint_dir/ports.sdc
source $constraint_dir/reset.sdc
