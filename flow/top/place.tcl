source [file dirname [info script]]/settings/place.tcl
set stage_input $::env(FLOW_OUT)/pdn.odb
source [file dirname [info script]]/../common/load.tcl
set block [ord::get_db_block]

# port buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

# top scan chains
set scan_chains {}
for {set chain $top_chain_first} {$chain < $top_chain_first + $top_chain_count} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file dirname [info script]]/../common/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

# reports
# The return paths into the merge and the attribute port are the known risks, so they get
# reports of their own. The slices are timed only where the slice's view was read.
estimate_parasitics -placement
set stage place
source [file dirname [info script]]/../common/summary.tcl
report_checks -path_delay max -through [get_pins -hierarchical u_merge*] -group_path_count $report_paths \
  -fields {slew cap fanout} > $reports/place_merge.rpt
report_checks -path_delay max -to [get_ports attr_*] -group_path_count $report_paths > $reports/place_attr_out.rpt
report_checks -path_delay max -from [get_ports attr_*] -group_path_count $report_paths > $reports/place_attr_in.rpt

set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box getDX] * double([$box getDY]) / 1.0e6}]
}
set views [expr {[info exists ::env(FLOW_BLOCK_LIBS)] && $::env(FLOW_BLOCK_LIBS) ne "" ? $::env(FLOW_BLOCK_LIBS) : "none"}]
set summary [open $reports/place_summary.txt a]
puts $summary [format "row_area_um2 %.1f" $rows]
puts $summary [format "row_utilization %.3f" [expr {$cell_area / $rows}]]
puts $summary "slice_view $views"
close $summary

write_db $out/place.odb
write_def $out/place.def
