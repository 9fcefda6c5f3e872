# One corner a session, since a view written with several corners loaded
# takes the slow clock-to-output at every corner.
set stage_input $::env(FLOW_OUT)/$::env(VIEW_SOURCE).odb
set view $::env(VIEW)
set corners [expr {$view eq "abstract" ? "SS" : $view}]
set ::clock_tree_built 1
source [file dirname [info script]]/../common/load.tcl

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
} else {
  set_propagated_clock [all_clocks]
  if {$::env(VIEW_SOURCE) eq "final"} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${level}_$view $out/${level}_$view.lib
}
