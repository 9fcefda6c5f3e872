# Reports and figures of a stage: $stage names the files, timing from the
# parasitics in force.
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]

set summary [open $reports/${stage}_summary.txt w]
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  puts $summary [format "setup_wns_ps_%s %.1f" $corner [sta::worst_slack {*}$scene -max]]
  puts $summary [format "setup_tns_ps_%s %.1f" $corner [sta::total_negative_slack {*}$scene -max]]
  puts $summary [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack {*}$scene -min]]
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "tap_area_um2 %.1f" $tap_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $summary [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
close $summary

set summary [open $reports/${stage}_summary.txt]
puts [read $summary]
close $summary
