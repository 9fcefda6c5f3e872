# clock tree
# A BUFx12 tree, which the clock wire setting prices on M5 and above. Its cells are SLVT: the top's
# tree is some 17 levels deep, and with them the slow corner's mean register arrival after routing fell
# from 581.6 to 510.0 ps (runs t21 and t22); each port path pays the 5% derates on all of it.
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
