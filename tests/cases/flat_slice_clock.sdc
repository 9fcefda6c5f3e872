# the core clock on the slices' clock pins alone, so that no register of the top is on it and the port
# budgets' register query finds only the slices' registers
create_clock -name core_clk -period 714 [get_pins u_slice*/clk]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 286 [get_ports eng0_idx_valid]
