set engine_inputs [get_ports {eng_idx_valid eng_idx_data[*] eng_req_ready eng_vtx_valid eng_vtx_slot[*] eng_vtx_data[*]}]
set engine_outputs [get_ports {eng_idx_ready eng_req_valid eng_req_index[*] eng_req_slot[*] eng_vtx_ready}]
set inner_inputs [get_ports {rst_n grant_valid grant_count[*] tri_ready attr_req_valid attr_req_slot[*] attr_req_tag[*] ret_valid ret_slot[*]}]
set inner_outputs [get_ports {tri_valid tri_slot[*] tri_position[*] attr_rsp_valid attr_rsp_tag[*] attr_rsp_data[*]}]
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]

# loads
set_load 5 [concat $engine_outputs $inner_outputs $scan_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# engine ports
# the top's 286 ps plus its port buffer and the balance between the two clock trees
set_input_delay {*}$outside -max 341 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max 351 $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# inner edge
# half a cycle on each side of the slice pin, between top flops and the boundary registers
set_input_delay {*}$outside -max 357 $inner_inputs
set_input_delay {*}$outside -min 0 $inner_inputs
set_output_delay {*}$outside -max 357 $inner_outputs
set_output_delay {*}$outside -min 0 $inner_outputs

# scan ports
# The chains start and end on the outer edge beside the engine pins and take their budget here, plus the
# gate that clamps scan_out in the top. Mode scan_shift times them at the shift clock.
set_input_delay {*}$outside -max 341 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 381 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
