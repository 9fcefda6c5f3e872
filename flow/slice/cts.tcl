set stage_input $::env(FLOW_OUT)/place.odb
set corners {SS FF}
source [file dirname [info script]]/../common/load.tcl

# A BUFx12 tree on M5 and above; the skew limit keeps the builder from
# spending skew on data paths. The sink slew limit is read at the slow corner,
# where the builder works; sign-off holds clock pins to 60 ps at the typical
# one, which run s32 broke with 70 ps on 47 pins and run s34 met with 50.7 ps
# from the same settings.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 \
  -max_sink_slew 75
set_propagated_clock [all_clocks]

# clock buffers by the rail stacks
# A BUFx12f clock buffer draws the most current of the slice's cells, and between the macros the rails reach
# a stack only every 43.2 um: on run s38 clkbuf_leaf_173_clk stood 2 um from its VSS stack, beside a second
# leaf buffer on the same stack, and dropped 4.35 mV (0.62% against 0.6%). A clock buffer whose farther rail
# is over 1 um from a stack moves along its row, within 8 um, to the free place where that rail is nearest one.
source [file dirname [info script]]/../common/rail_stacks.tcl
detailed_placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stacks [rail_stacks $block]
set row_spans [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set stack_moves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set reach [rail_reach $stacks $inst]
  if {$reach <= 1.0 * $dbu} continue
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set width [$box getDX]
  set vss_y [expr {[dict exists $stacks "VSS $y0"] ? $y0 : $y1}]
  set vdd_y [expr {$vss_y == $y0 ? $y1 : $y0}]
  set target ""
  set target_reach [expr {$reach - 0.5 * $dbu}]
  for {set step 1} {$step * $site_width <= 8.0 * $dbu} {incr step} {
    foreach sign {-1 1} {
      set left [expr {[$box xMin] + $sign * $step * $site_width}]
      set free 1
      foreach span [dict get $row_spans $y0] {
        if {[lindex $span 2] ne $inst && [lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
          set free 0
          break
        }
      }
      foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$mx0 < $left + $width && $mx1 > $left && $my0 < $y1 && $my1 > $y0} {
          set free 0
        }
      }
      if {!$free} continue
      set middle [expr {$left + $width / 2}]
      set cost [expr {max([stack_distance $stacks VSS $vss_y $middle], [stack_distance $stacks VDD $vdd_y $middle])}]
      if {$cost < $target_reach} {
        set target $left
        set target_reach $cost
      }
    }
  }
  if {$target eq ""} continue
  set from [$box xMin]
  $inst setLocation $target $y0
  set spans {}
  foreach span [dict get $row_spans $y0] {
    if {[lindex $span 2] ne $inst} {
      lappend spans $span
    }
  }
  lappend spans [list $target [expr {$target + $width}] $inst]
  dict set row_spans $y0 $spans
  puts [format "clock tree: %s moves %.3f um, its rails %.1f um from a stack, %.1f um before" [$inst getName] \
    [expr {($target - $from) / double($dbu)}] [expr {$target_reach / double($dbu)}] [expr {$reach / double($dbu)}]]
  incr stack_moves
}
puts "clock tree: $stack_moves clock buffers moved toward the rail stacks"

# chains again, leaf by leaf
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file dirname [info script]]/scan_reorder.tcl

# port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
estimate_parasitics -placement
reread_constraints

estimate_parasitics -placement
repair_timing -setup
unset_dont_use $hold_cells
set_hold_only [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
set stage cts
source [file dirname [info script]]/../common/summary.tcl

write_db $out/cts.odb
write_def $out/cts.def
