source [file dirname [info script]]/settings/route.tcl
set stage_input $::env(FLOW_OUT)/cts.odb
set corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/../common/load.tcl
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

# Signals route on M2 to M7 and the clock on M4 to M7, as set on loading.
set_global_routing_layer_adjustment M2-M4 $adjustment_low
set_global_routing_layer_adjustment M5-M7 $adjustment_high

# overflow by gcell edge, from the router's report
proc overflow_edges {report_file} {
  set edges 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] \n] {
      if {[string match "violation type:*" $line]} {
        incr edges
      }
    }
    close $report
  }
  return $edges
}

file delete -force $reports/grt_congestion.rpt
if {[catch {global_route -congestion_report_file $reports/grt_congestion.rpt -verbose} message]} {
  puts "global route: [overflow_edges $reports/grt_congestion.rpt] gcell edges over capacity"
  write_db $out/grt_overflow.odb
  error "global route: $message"
}

# repair on global routes
# Hold is left to the clock tree's stage and to the ECO on the routed database: the global routes
# estimate the clock wires about a third slower than the extraction does, and hold repair on them
# padded the register files' inputs 60 to 80 ps too much at the fast corner (run t20).
estimate_parasitics -global_routing
reread_constraints
global_route -start_incremental
repair_design
repair_timing -setup

# Hold buffers are the weakest cells and can be left on a long net: their slew and load again, with margin
# for the routed wires.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement
global_connect
if {[catch {global_route -end_incremental} message]} {
  write_db $out/grt_overflow.odb
  error "global route after repair: $message"
}

# antenna diodes, then the routes again for the nets that got one
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
detailed_placement
check_placement
global_connect
set antennas [check_antennas -report_file $reports/grt_antenna.rpt]

estimate_parasitics -global_routing
set stage grt
source [file dirname [info script]]/../common/summary.tcl
set edges [overflow_edges $reports/grt_congestion.rpt]
set summary [open $reports/grt_summary.txt a]
puts $summary "overflow_report_edges $edges"
puts $summary "antenna_violations $antennas"
close $summary
puts "global route: $edges gcell edges over capacity, $antennas antenna violations"

write_db $out/grt.odb
