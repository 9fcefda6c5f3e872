set constraint_dir [file dirname [info script]]

source $constraint_dir/shift_clock.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/drivers.sdc

# scan_en is high throughout the shift
set_case_analysis 1 [get_ports scan_en]

set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set outer_inputs [get_ports -filter "direction == input" eng_*]
set outer_outputs [get_ports -filter "direction == output" eng_*]
set inner_inputs [get_ports {rst_n grant_valid grant_count[*] tri_ready attr_req_valid attr_req_slot[*] attr_req_tag[*] ret_valid ret_slot[*]}]
set inner_outputs [get_ports {tri_valid tri_slot[*] tri_position[*] attr_rsp_valid attr_rsp_tag[*] attr_rsp_data[*]}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival shift_clk]

# scan ports
# the top's 4 ns plus its port buffer, the balance between the two clock trees and, on scan_out, the clamp gate
set_input_delay {*}$outside -max 4055 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4095 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# functional ports
# The tester drives and strobes the engine pins at the shift clock, as it does the scan pins.
# The inner edge faces top flops, which shift too, so it takes half the shift cycle.
set_input_delay {*}$outside -max 4055 $outer_inputs
set_input_delay {*}$outside -min 0 $outer_inputs
set_output_delay {*}$outside -max 4065 $outer_outputs
set_output_delay {*}$outside -min 0 $outer_outputs
set_input_delay {*}$outside -max 5000 $inner_inputs
set_input_delay {*}$outside -min 0 $inner_inputs
set_output_delay {*}$outside -max 5000 $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs
