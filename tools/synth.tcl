array set option {blackbox {} block_libs {} keep {} threads 4 effort medium stages 1}
array set option $argv
set top $option(top)
set out $option(out)
file mkdir $out

source [file dirname [info script]]/../flow/common/platform.tcl

# standard cells at the slow corner first, since the first library sets the units
read_liberty [cell_libraries SS]
foreach master $macro_masters {
  read_liberty [macro_liberty $master]
}
foreach lib $option(block_libs) {
  read_liberty $lib
}
set_dont_use $dont_use_synthesis
read_lef $tech_lef
read_lef $cell_lefs

# registers must pair by name with the RTL for the rtl check and for equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $option(threads)

foreach module $option(blackbox) {
  read_rtl -blackbox $module
}
if {[llength $option(keep)]} {
  set_keep_hierarchy -ports $option(keep)
}
read_rtl -top $top $option(rtl)

foreach sdc $option(sdc) {
  read_sdc -read_dir /opt/signoff $sdc
}
flow_source $platform_dir/setRC.tcl

# an always-enabled gate would be removed otherwise
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

if {$option(stages)} {
  synthesize -effort $option(effort) -stages $out/stages
} else {
  synthesize -effort $option(effort)
}

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
