set stage_input $::env(FLOW_OUT)/place.odb
set corners {SS FF}
source [file dirname [info script]]/../common/load.tcl

# A BUFx12 tree on M5 and above; the skew limit keeps the builder from
# spending skew on data paths. The sink slew limit is read at the slow corner,
# where the builder works; sign-off holds clock pins to 60 ps at the typical
# one, which run s32 broke with 70 ps on 47 pins and run s34 met with 50.7 ps
# from the same settings.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 \
  -max_sink_slew 75
set_propagated_clock [all_clocks]

# chains again, leaf by leaf
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file dirname [info script]]/scan_reorder.tcl

# port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
estimate_parasitics -placement
reread_constraints

estimate_parasitics -placement
repair_timing -setup
unset_dont_use $hold_cells
set_hold_only [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
set stage cts
source [file dirname [info script]]/../common/summary.tcl

write_db $out/cts.odb
write_def $out/cts.def
