# chip reset
# rst_n is asynchronous and reaches only the first stage of the reset synchronizer. It is bounded to one
# core cycle, which keeps that wire short, and its hold check is removed because the two stages resolve
# the release. The input delay of 0, against the mode's one clock, only gives the bound a start.
set_input_delay -clock [all_clocks] 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 714 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
