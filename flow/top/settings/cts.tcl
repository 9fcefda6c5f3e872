# clock tree
# A BUFx12 tree, which the clock wire setting prices on M5 and above.
set clock_buffers     {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew    30

# hold repair aims this far past zero
set hold_margin       5
