set stage_input $::env(FLOW_OUT)/floorplan.odb
source [file dirname [info script]]/../common/load.tcl

source [file dirname [info script]]/../common/scan_swap.tcl

write_db $out/scan.odb
