# clock tree
# The trunk, the branches and the taps down to one a tile are laid out by hand, and the builder's BUFx12f
# trees, which the clock wire setting prices on M5 and above, take the rest. All are SLVT.
set clock_port_name   clk
set clock_tree_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_step  90.0
set clock_tile_columns 4
set clock_tile_rows   8
set clock_gate_min_sinks 16
set clock_gate_max_sinks 32
set clock_gate_master ICGx4_ASAP7_75t_SL
# The slices' registers lie between 253 and 302 ps below their clock pins at SS (the slice's timing view,
# run s35); the slices' registers are taken at the middle of that.
set slice_clock_insertion 278.0
set clock_balance_tolerance 12.0
# the top's registers aim this far before the slices' registers at SS
set clock_slice_lead  10.0
set clock_top_stages_max 6
# leaf pads: a chain of up to this many buffers at a time, each taken as this delay, in up to this many
# passes, each measured again
set clock_pad_master  BUFx4f_ASAP7_75t_SL
set clock_pad_delay   25.0
set clock_pad_chain   2
set clock_pad_passes  5
# the attribute port's registers: at least this many behind its inputs, clocked this far before the mean of
# the top's registers at SS, by up to this many pads of this master, each taken as this delay at SS
set attr_port_registers_min 80
set attr_port_clock_lead 0.0
set attr_port_pad_master BUFx4f_ASAP7_75t_L
set attr_port_pad_delay 18.0
set attr_port_pads_max 8
set clock_buffers     {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew    30
# sink slew limit at the slow corner, where the builder works; sign-off holds clock pins to 60 ps at
# the typical one
set clock_max_sink_slew 75

# hold repair aims this far past zero
set hold_margin       5

# setup slack that the routed database's ECO aims for, past zero
set eco_setup_margin  5
