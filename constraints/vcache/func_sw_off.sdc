set constraint_dir [file dirname [info script]]

source $constraint_dir/core_clock.sdc
source $constraint_dir/derates.sdc
source $constraint_dir/drivers.sdc

# scan_en is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# outputs of slices 2 and 3
# Slices 2 and 3 are off in this mode, and vc_config holds their clamps set, so every output of those slices is
# forced idle at the boundary and no path through them into the top carries data. The paths through those
# output pins are false, and the clamps, the boundary registers and their clock gates stay timed. The engine
# outputs go straight to the engine ports, pass no clamp, and keep their budgets. Holding the clamp registers
# by case analysis instead stopped the boundary clock gates and left 2,919 registers unclocked. The
# power-cycling netlist bench checks in every cycle that no unknown from these outputs passes a clamp.
set switched_outputs {}
foreach pin [get_pins -of_objects [get_cells {u_slice2 u_slice3}] -filter "direction == output"] {
  if {![string match */eng_* [get_full_name $pin]]} {
    lappend switched_outputs $pin
  }
}
set_false_path -through $switched_outputs

source $constraint_dir/ports.sdc
source $constraint_dir/reset.sdc
