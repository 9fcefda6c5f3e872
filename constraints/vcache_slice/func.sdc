set constraint_dir [file dirname [info script]]

source $constraint_dir/core_clock.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/drivers.sdc

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

source $constraint_dir/ports.sdc
