set constraint_dir [file dirname [info script]]

source $constraint_dir/shift_clock.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/drivers.sdc

# scan_en is high throughout the shift
set_case_analysis 1 [get_ports scan_en]

set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set functional_inputs [get_ports -filter "direction == input" {attr_* tri_* ret_* eng* tok_*}]
set functional_outputs [get_ports -filter "direction == output" {attr_* tri_* ret_* eng* tok_*}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# scan ports
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# functional ports
# The tester drives and strobes every pin at the shift clock, so the functional ports take the scan ports' budget.
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

source $constraint_dir/reset.sdc
