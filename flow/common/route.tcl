set stage_input $::env(FLOW_OUT)/grt.odb
set corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

set drc_report $reports/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# the router's markers, one a violation; the router writes the file also
# when it is clean, so a missing one is a failure
if {![file exists $drc_report]} {
  error "detailed route wrote no violation report"
}
set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
puts "detailed route: $violations violations, $antennas antenna violations"

set summary [open $reports/route_summary.txt w]
puts $summary "drc_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary

write_db $out/route.odb
