set constraint_dir [file dirname [info script]]

source $constraint_dir/core_clock.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/drivers.sdc
source $constraint_dir/ports.sdc
source $constraint_dir/reset.sdc

# scan enable
# scan_en is left free in the flow, so that repair builds its tree and fixes hold on the shift paths. Every
# sign-off mode holds it constant by case analysis, and it changes only between shifts at the tester's
# 100 MHz, so its paths are bounded by half a shift cycle instead of the core period.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]

# scan outputs
# Every scan output is gated with scan_en, so the functional modes hold it low and scan_shift times it at
# the shift clock. With scan_en free the flow would time its setup at the functional budget, so it does
# not; its hold is still repaired here, as scan_shift needs it. The scan inputs keep their functional
# budget, since the timer checks a scan flop's scan input whatever scan_en holds.
set_false_path -setup -to [get_ports scan_out[*]]
