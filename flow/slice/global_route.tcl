set stage_input $::env(FLOW_OUT)/cts.odb
set corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/../common/load.tcl
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

# Signals route on M2 to M6 and the clock on M4 to M6, as set on loading. M1
# holds the cell pins and rails only. M2 to M4 keep a fifth of their tracks
# for pin access. M5 and M6 keep less, since over the macros, where they are
# fullest, they carry through wires alone and reach no pins.
set_global_routing_layer_adjustment M2-M4 0.20
set_global_routing_layer_adjustment M5-M6 0.05

# The router stops with an error where its overflow can't be absorbed; an
# overflow within the tracks that the adjustment holds back is reported and
# left to the detailed router. The map and the report are written either way.
proc write_congestion {block reports out} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "global routing left no gcell grid"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set tile 4
  set layers {}
  foreach name {M2 M3 M4 M5 M6} {
    set layer [[$block getTech] findLayer $name]
    lappend layers $layer [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
  }

  # usage and capacity of each gcell, summed over the horizontal and the
  # vertical layers, in tiles of 4 x 4 gcells
  set map [open $reports/grt_congestion.tsv w]
  puts $map "x_um\ty_um\tw_um\th_um\th_usage\th_capacity\tv_usage\tv_capacity"
  set overflow 0
  for {set x 0} {$x < [llength $grid_x]} {incr x $tile} {
    for {set y 0} {$y < [llength $grid_y]} {incr y $tile} {
      array set sum {h_usage 0 h_capacity 0 v_usage 0 v_capacity 0}
      for {set i $x} {$i < min($x + $tile, [llength $grid_x])} {incr i} {
        for {set j $y} {$j < min($y + $tile, [llength $grid_y])} {incr j} {
          foreach {layer direction} $layers {
            set usage [$grid getUsage $layer $i $j]
            set capacity [$grid getCapacity $layer $i $j]
            set sum(${direction}_usage) [expr {$sum(${direction}_usage) + $usage}]
            set sum(${direction}_capacity) [expr {$sum(${direction}_capacity) + $capacity}]
            if {$usage > $capacity} {
              set overflow [expr {$overflow + $usage - $capacity}]
            }
          }
        }
      }
      set x0 [lindex $grid_x $x]
      set y0 [lindex $grid_y $y]
      set x1 [expr {$x + $tile < [llength $grid_x] ? [lindex $grid_x [expr {$x + $tile}]] : [$die xMax]}]
      set y1 [expr {$y + $tile < [llength $grid_y] ? [lindex $grid_y [expr {$y + $tile}]] : [$die yMax]}]
      puts $map [format "%.2f\t%.2f\t%.2f\t%.2f\t%.0f\t%.0f\t%.0f\t%.0f" [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] \
        [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}] \
        $sum(h_usage) $sum(h_capacity) $sum(v_usage) $sum(v_capacity)]
    }
  }
  close $map
  exec python3 [file dirname [info script]]/congestion_map.py $reports/grt_congestion.tsv $out/grt_congestion.png

  # overflow as the router reports it, by gcell edge
  set edges 0
  set tracks 0
  if {[file exists $reports/grt_congestion.rpt]} {
    set report [open $reports/grt_congestion.rpt]
    foreach line [split [read $report] \n] {
      if {[string match "violation type:*" $line]} {
        incr edges
      } elseif {[regexp {congestion:([0-9]+)} $line -> count]} {
        incr tracks $count
      }
    }
    close $report
  }
  return [list [format %.0f $overflow] $edges $tracks]
}

set block [ord::get_db_block]
file delete -force $reports/grt_congestion.rpt
if {[catch {global_route -congestion_report_file $reports/grt_congestion.rpt -verbose} message]} {
  write_congestion $block $reports $out
  error "global route: $message"
}

# repair on global routes
estimate_parasitics -global_routing
reread_constraints
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
set_hold_only [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 5

# Hold buffers are the weakest cells and can be left on a long net: their slew and load again, with margin
# for the routed wires.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement
global_connect
if {[catch {global_route -end_incremental} message]} {
  write_congestion $block $reports $out
  error "global route after repair: $message"
}
lassign [write_congestion $block $reports $out] overflow edges tracks

set antennas [check_antennas -report_file $reports/grt_antenna.rpt]

estimate_parasitics -global_routing
set stage grt
source [file dirname [info script]]/../common/summary.tcl
set summary [open $reports/grt_summary.txt a]
puts $summary "overflow_gcell_tracks $overflow"
puts $summary "overflow_report_edges $edges"
puts $summary "overflow_report_tracks $tracks"
puts $summary "antenna_violations $antennas"
close $summary
puts "global route: $overflow tracks over the adjusted capacity, on $edges gcell edges in the report, $antennas antenna violations"

write_db $out/grt.odb
