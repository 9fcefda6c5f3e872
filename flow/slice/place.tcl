set stage_input $::env(FLOW_OUT)/pdn.odb
source [file dirname [info script]]/../common/load.tcl

global_placement -timing_driven -density 0.65

# 16 chains, scan_in[0] and scan_out[0] at the south
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file dirname [info script]]/../common/scan_stitch.tcl
source [file dirname [info script]]/pins.tcl

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
set stage place
source [file dirname [info script]]/../common/summary.tcl

write_db $out/place.odb
write_def $out/place.def
