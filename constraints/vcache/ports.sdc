set attr_inputs [get_ports {attr_req_valid attr_req_vertex[*] attr_rsp_ready}]
set attr_outputs [get_ports {attr_req_ready attr_rsp_valid attr_rsp_data[*]}]
set tri_inputs [get_ports tri_ready]
set tri_outputs [get_ports {tri_valid tri_position[*] tri_vertex[*]}]
set ret_inputs [get_ports {ret_valid ret_vertex[*]}]
set ret_outputs [get_ports ret_ready]
set engine_inputs [get_ports {eng*_idx_valid eng*_idx_data[*] eng*_req_ready eng*_vtx_valid eng*_vtx_slot[*] eng*_vtx_data[*]}]
set engine_outputs [get_ports {eng*_idx_ready eng*_req_valid eng*_req_index[*] eng*_req_slot[*] eng*_vtx_ready}]
set token_inputs [get_ports {tok_valid tok_data[*]}]
set token_outputs [get_ports {tok_ready tok_drained[*] tok_error}]
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]

# loads
set_load 5 [concat $attr_outputs $tri_outputs $ret_outputs $engine_outputs $token_outputs $scan_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# attribute port
# Before the tree the clock is ideal, and synthesis and placement see the whole budget. Once the tree stands
# the port's registers lie up to 25 ps from the reference register, and the 5% derates take about 45 ps
# more at SS on 460 ps of latency (run t39), which left these paths, the top's closest, 30 ps short. Until
# the reference register exists, the budget carries that loss.
set attr_tree_loss [expr {[lsearch -exact $outside -reference_pin] < 0 ? 60 : 0}]
set_input_delay {*}$outside -max [expr {464 + $attr_tree_loss}] $attr_inputs
set_input_delay {*}$outside -min 0 $attr_inputs
set_output_delay {*}$outside -max [expr {464 + $attr_tree_loss}] $attr_outputs
set_output_delay {*}$outside -min 0 $attr_outputs

# triangle output
set_input_delay {*}$outside -max 321 $tri_inputs
set_input_delay {*}$outside -min 0 $tri_inputs
set_output_delay {*}$outside -max 321 $tri_outputs
set_output_delay {*}$outside -min 0 $tri_outputs

# retire input
set_input_delay {*}$outside -max 321 $ret_inputs
set_input_delay {*}$outside -min 0 $ret_inputs
set_output_delay {*}$outside -max 321 $ret_outputs
set_output_delay {*}$outside -min 0 $ret_outputs

# engine ports
set_input_delay {*}$outside -max 286 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max 286 $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# token channel
set_input_delay {*}$outside -max 357 $token_inputs
set_input_delay {*}$outside -min 0 $token_inputs
set_output_delay {*}$outside -max 357 $token_outputs
set_output_delay {*}$outside -min 0 $token_outputs

# scan ports
# Every scan output is gated with scan_en, so in the functional modes, where scan_en is held low, no path
# reaches scan_out and its budget here binds only in the flow, which leaves scan_en free. Mode scan_shift
# times the scan ports at the shift clock.
set_input_delay {*}$outside -max 286 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 286 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
