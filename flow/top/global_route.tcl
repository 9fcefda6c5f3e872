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

# decaps
# Empty sites take decaps before detailed routing, where the router sees them, and fillers take only what
# the ECO leaves. Single-site fillers over the spine and channels made 1.37 million of the final
# database's 1.5 million instances (run t22).
set dbu [$block getDbUnitsPerMicron]
# A gap takes the flavour of its neighbours' implant, and fillers close the gaps of one to three sites
# that no decap fits.
set decaps {}
foreach vt $vt_flavours {
  foreach name [concat $decap_masters FILLER FILLERxp5] {
    lappend decaps ${name}_ASAP7_75t_$vt_tag($vt)
  }
}
filler_placement $decaps

# Reserve: the boundary columns and the response buffer keep a share of their sites free, taken from
# the decaps evenly along the rows.
proc box_of_instances {block pattern margin} {
  set box {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]] || ![regexp {^S?DF} [[$inst getMaster] getName]]} continue
    set b [$inst getBBox]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] \
        [expr {max($y1, [$b yMax])}]]
    }
  }
  if {$box eq ""} {
    puts "Error: no register matches $pattern"
    exit 1
  }
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set margin [expr {round($reserve_margin * $dbu)}]
set reserves [dict create response_buffer [list [box_of_instances $block {^u_attr\.} $margin] $reserve_share]]

# The register files' inputs need about 50 ps of hold, and the ECO's hold buffers land beside them.
set fab_box {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile_64x64* [[$inst getMaster] getName]]} continue
  set b [$inst getBBox]
  if {$fab_box eq ""} {
    set fab_box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  } else {
    lassign $fab_box x0 y0 x1 y1
    set fab_box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] \
      [expr {max($y1, [$b yMax])}]]
  }
}
lassign $fab_box x0 y0 x1 y1
set fab_margin [expr {round($reserve_fab_margin * $dbu)}]
dict set reserves fetch_ahead_buffer [list [list [expr {$x0 - $fab_margin}] [expr {$y0 - $fab_margin}] \
  [expr {$x1 + $fab_margin}] [expr {$y1 + $fab_margin}]] $reserve_share]
foreach region [$block getRegions] {
  if {[string match boundary_* [$region getName]]} {
    set b [lindex [$region getBoundaries] 0]
    dict set reserves [$region getName] [list [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] $reserve_share]
  }
}
if {[dict size $reserves] != 6} {
  puts "Error: expected the response buffer, the fetch-ahead buffer and four boundary columns, found [dict keys $reserves]"
  exit 1
}

# The rest of the core keeps a smaller share, tile by tile, so that a repair buffer elsewhere finds a
# site near its net; a tile that already holds enough free sites loses no decap. Without it in the edge
# strips, the ECO's hold buffers for scan inputs landed 250 um from the slice pins they drive, and those
# paths missed setup by 1,252 ps (experiment build of run t27).
set core [$block getCoreArea]
set spine_x0 [$core xMin]
set spine_x1 [$core xMax]
set tile_w [expr {($spine_x1 - $spine_x0) / $spine_reserve_columns}]
set tile_h [expr {([$core yMax] - [$core yMin]) / $spine_reserve_rows}]
for {set column 0} {$column < $spine_reserve_columns} {incr column} {
  for {set row 0} {$row < $spine_reserve_rows} {incr row} {
    set x0 [expr {$spine_x0 + $column * $tile_w}]
    set y0 [expr {[$core yMin] + $row * $tile_h}]
    dict set reserves tile_${column}_$row [list [list $x0 $y0 [expr {$x0 + $tile_w}] [expr {$y0 + $tile_h}]] \
      $spine_reserve_share]
  }
}

proc inside {inst box} {
  lassign $box x0 y0 x1 y1
  set b [$inst getBBox]
  set x [expr {([$b xMin] + [$b xMax]) / 2}]
  set y [expr {([$b yMin] + [$b yMax]) / 2}]
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
set removed 0
set spine_free {}
dict for {name reserve} $reserves {
  lassign $reserve box share
  lassign $box x0 y0 x1 y1
  set row_length 0
  foreach row [$block getRows] {
    set b [$row getBBox]
    if {[$b yMin] < $y0 || [$b yMax] > $y1} continue
    set length [expr {min([$b xMax], $x1) - max([$b xMin], $x0)}]
    if {$length > 0} {
      incr row_length $length
    }
  }
  set used 0
  set decap_list {}
  foreach inst [$block getInsts] {
    if {![inside $inst $box]} continue
    set width [[$inst getMaster] getWidth]
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      lappend decap_list [list [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] $inst $width]
    }
    incr used $width
  }
  set need [expr {$share * $row_length - ($row_length - $used)}]
  set decap_width 0
  foreach decap $decap_list {
    incr decap_width [lindex $decap 3]
  }
  set share [expr {$decap_width > 0 ? min(1.0, max(0.0, $need / double($decap_width))) : 0.0}]
  set taken 0.0
  set count 0
  foreach decap [lsort -integer -index 1 [lsort -integer -index 0 $decap_list]] {
    lassign $decap y x inst width
    set taken [expr {$taken + $share * $width}]
    if {$taken >= $width} {
      set taken [expr {$taken - $width}]
      set used [expr {$used - $width}]
      odb::dbInst_destroy $inst
      incr count
    }
  }
  incr removed $count
  if {$row_length == 0} continue
  set free [expr {100.0 * ($row_length - $used) / $row_length}]
  if {[string match tile_* $name]} {
    lappend spine_free $free
    continue
  }
  puts [format "reserve %s: %.1f%% of %.0f um of rows free, %d decaps taken out" $name $free \
    [expr {$row_length / double($dbu)}] $count]
}
puts [format "reserve tiles: %.1f%% to %.1f%% of rows free" [tcl::mathfunc::min {*}$spine_free] \
  [tcl::mathfunc::max {*}$spine_free]]
set decap_count 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DECAP* [$master getName]]} {
    incr decap_count
    set decap_area [expr {$decap_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
global_connect
check_placement
puts [format "decaps: %d cells, %.1f um2" $decap_count $decap_area]

estimate_parasitics -global_routing
set stage grt
source [file dirname [info script]]/../common/summary.tcl
set edges [overflow_edges $reports/grt_congestion.rpt]
set summary [open $reports/grt_summary.txt a]
puts $summary "overflow_report_edges $edges"
puts $summary "antenna_violations $antennas"
puts $summary "decap_cells $decap_count"
puts $summary [format "decap_area_um2 %.1f" $decap_area]
close $summary
puts "global route: $edges gcell edges over capacity, $antennas antenna violations"

write_db $out/grt.odb
