# the routed database, or the one that a level's ECO stage made from it
set stage_input $::env(FLOW_OUT)/[expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "route"}].odb
set corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_propagated_clock [all_clocks]

# Filler cells alone, no decaps, go in after routing, since a decap's M1
# can come too close to a routed wire.
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt_tag($vt) FILLERxp5_ASAP7_75t_$vt_tag($vt)
}
filler_placement $fillers
global_connect
check_placement

# No stage reads the routing guides after detailed routing, and at the top they hold a fifth of the
# database, which sets the memory that sign-off reserves.
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}

# the database for sign-off, written before extraction
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# The timer sees an extraction only once its SPEF is read back, one read a
# corner. The kit has one set of extraction rules for both corners. At the
# top the slices' own wires are in their views.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
reread_constraints

set stage final
source [file dirname [info script]]/summary.tcl

# the summary counts the fillers as cells, so the figures without them follow
set cells 0
set slvt 0
set cell_area 0.0
set fill_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[string match FILLER* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set summary [open $reports/final_summary.txt a]
puts $summary "cells_without_fill $cells"
puts $summary [format "cell_area_without_fill_um2 %.1f" $cell_area]
puts $summary [format "fill_area_um2 %.1f" $fill_area]
puts $summary [format "utilization_without_fill %.3f" [expr {($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $summary [format "slvt_share_without_fill %.3f" [expr {double($slvt) / $cells}]]
close $summary
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} > $reports/final_setup_SS.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -fields {slew cap fanout} > $reports/final_hold_FF.rpt
report_checks -path_delay min -corner SS -group_path_count 10 > $reports/final_hold_SS.rpt
report_clock_latency -include_internal_latency > $reports/final_latency.rpt
