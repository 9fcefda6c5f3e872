# ECO on the routed database: hold and setup repair read from the extracted wires
# The global routes estimate the top's clock wires about a third slower than the extraction, so hold
# repair on them padded the register files' inputs 60 to 80 ps more than they need at the fast corner
# (run t20). This stage repairs on the extraction instead, moves only the cells that it adds or
# resizes, and routes again the nets that those touch.
source [file dirname [info script]]/settings/cts.tcl
set stage_input $::env(FLOW_OUT)/route.odb
set corners {SS FF}
set ::clock_tree_built 1
source [file dirname [info script]]/../common/load.tcl
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_input.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco_input.spef
}
reread_constraints

proc slacks {when} {
  set line $when
  foreach corner $::corners {
    append line [format " setup_%s %.1f hold_%s %.1f" $corner [sta::worst_slack -corner $corner -max] \
      $corner [sta::worst_slack -corner $corner -min]]
  }
  puts "eco: $line"
  return $line
}
set before [slacks before]

# where each cell stands and what it is, to find what the repair changes
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# hold buffers that a missing path no longer needs
# Hold repair reads wires that differ from the routed design's, at the tree from estimates and here from
# the global routes of what it changes, and it can pad an input's path for more hold than the routed
# design needs: on run t50 tok_data[2] reached u_token.in_data[2] through four hold buffers, 250 ps at
# SS, with 57 ps of hold to spare at FF in the final extraction and setup 22 ps short. On each path that
# misses setup, a hold buffer whose fan-out reaches that endpoint alone comes out, nearest the endpoint
# first, while the endpoint's hold keeps the margin and 1 ps more without the buffer's delay at FF, which
# is read from its arrivals there. The proc returns the nets that lost a buffer. It runs before the
# repairs below, and again on the extraction of the routed result.
set hold_removed 0
proc remove_spare_hold_buffers {} {
  global block eco_setup_margin hold_margin hold_removed
  # paths first, by name, since a removal deletes pins that other paths hold
  set found {}
  foreach end [find_timing_paths -path_delay max -scenes SS -slack_max $eco_setup_margin -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set endpoint [get_full_name $pin]
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold eq "INF"} continue
    set candidates {}
    foreach point [get_property $end points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] ne "output"} continue
      set cell_name [get_full_name [get_cells -of_objects $point_pin]]
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL" || ![string match hold* [$inst getName]]} continue
      set output_net [[$inst findITerm Y] getNet]
      if {[llength [$output_net getITerms]] != 2 || [llength [$output_net getBTerms]]} continue
      set reached [lmap reach [get_fanout -from $point_pin -endpoints_only] {get_full_name $reach}]
      if {$reached ne [list $endpoint]} continue
      set input_pin [get_pins $cell_name/A]
      set delay 0.0
      foreach edge {rise fall} {
        set arrival_in [get_property $input_pin arrival_min_$edge]
        set arrival_out [get_property $point_pin arrival_min_$edge]
        if {$arrival_in ne "" && $arrival_out ne "" && $arrival_in ne "INF" && $arrival_out ne "INF"} {
          set delay [expr {max($delay, $arrival_out - $arrival_in)}]
        }
      }
      set candidates [linsert $candidates 0 [list [$inst getName] $delay]]
    }
    lappend found [list $endpoint [get_property $end slack] $hold $candidates]
  }
  set nets [dict create]
  set removed 0
  foreach entry $found {
    lassign $entry endpoint setup hold candidates
    set spare [expr {$hold - $hold_margin - 1.0}]
    foreach candidate $candidates {
      lassign $candidate name delay
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $delay > $spare} continue
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      dict unset nets [$output_net getName]
      odb::dbNet_destroy $output_net
      dict set nets [$input_net getName] $input_net
      set spare [expr {$spare - $delay}]
      incr removed
      incr hold_removed
      puts [format "eco: hold buffer %s off the path to %s (setup %.1f ps, hold %.1f ps, %.1f ps at FF)" $name \
        $endpoint $setup $hold $delay]
    }
  }
  puts "eco: $removed hold buffers taken off paths that miss setup"
  return $nets
}
set rewired_nets [remove_spare_hold_buffers]

repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
set_hold_only [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin

# Hold repair can leave a few endpoints under zero: on run t28 one engine input into its slice pin kept
# -0.9 ps at FF behind its port buffer. Each endpoint still under zero at FF gets a delay cell right
# ahead of it, where it has at least 40 ps of setup slack: an HB1xp67 with one load adds 24 to 28 ps at
# SS in run t29's reports.
set hold_delay_cell HB1xp67_ASAP7_75t_R
set hold_delay_setup_floor 40.0
if {[llength [get_lib_cells $hold_delay_cell]] == 0} {
  error "no library cell $hold_delay_cell"
}
set hold_inserted 0
foreach end [find_timing_paths -path_delay min -scenes FF -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < $hold_delay_setup_floor} {
    puts [format "eco: hold left at %s (%.1f ps), setup slack %s too small for a delay cell" $name \
      [get_property $end slack] $setup]
    continue
  }
  insert_buffer -buffer_cell $hold_delay_cell -load_pins [list $pin] -buffer_name eco_hold_delay \
    -net_name eco_hold_delay_net
  incr hold_inserted
  puts [format "eco: delay cell ahead of %s (hold %.1f ps, setup %.1f ps)" $name [get_property $end slack] $setup]
}
puts "eco: $hold_inserted delay cells ahead of endpoints that hold repair left"

# hold buffers off the long branches
# Hold repair can put one buffer ahead of several loads of an input's tree where only some of them need
# it: on run t42 one buffer padded attr_req_valid into u_attr.req_valid, which needed it, and into the
# four u_attr.requested registers, whose setup it cost 17 ps at SS. On a path from a functional input
# that still misses setup, a load of such a buffer moves to the buffer's input net if its hold at FF
# keeps the margin without the buffer, whose delay there is taken as 12 ps.
set unshare_hold_drop 12.0
foreach end [find_timing_paths -path_delay max -scenes SS -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
  set start [get_full_name [get_property $end startpoint]]
  if {[llength [get_ports -quiet $start]] == 0 || [string match scan_* $start]} continue
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {$previous ne "" && [get_property $previous direction] eq "output"} {
      set driver [$block findInst [get_full_name [get_cells -of_objects $previous]]]
      set output_net [[$driver findITerm Y] getNet]
      if {[string match hold* [$driver getName]] && [llength [$output_net getITerms]] > 2} {
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold - $unshare_hold_drop >= $hold_margin} {
          set input_net [[$driver findITerm A] getNet]
          set load [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
          $load disconnect
          $load connect $input_net
          dict set rewired_nets [$input_net getName] $input_net
          dict set rewired_nets [$output_net getName] $output_net
          puts [format "eco: %s moves ahead of hold buffer %s (setup %.1f ps, hold %.1f ps)" [get_full_name $pin] \
            [$driver getName] [get_property $end slack] $hold]
        }
      }
    }
    set previous $pin
  }
}
puts "eco: [dict size $rewired_nets] nets rewired round hold buffers"

# An input's budget counts from the reference register's clock, so a port register whose clock comes
# earlier loses that difference from its setup (run t29: u_token.held_count, 62 ps early, -5.4 ps at SS
# behind three hold buffers). Such a register takes its clock through one pad buffer, if its hold at FF
# and the setup of the paths that it launches can give up the buffer's delay, which was 17.8 ps at SS
# and 10.6 ps at FF on run t35's u_token.held_count[3]. The search window is wide because the ECO's
# estimate reads better than the extraction after routing again: on run t35, u_token.held_count[6]
# stood at +10.2 ps here and at -5.0 ps in the final report. So the paths that the register launches
# must have the buffer's 17.8 ps and those 15.2 ps to spare, and its hold the buffer's 11 ps and 2 ps,
# since the flow's hold at FF and sign-off's agreed within 1 ps on runs t36 to t38.
set late_setup_window 20.0
set late_setup_floor 33.0
set late_clock_delay_ff 11.0
set late_hold_floor [expr {2.0 + $late_clock_delay_ff}]
set late_registers [dict create]
foreach end [find_timing_paths -path_delay max -scenes SS -slack_max $late_setup_window -group_path_count 200 -endpoint_path_count 1] {
  set start [get_full_name [get_property $end startpoint]]
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $start]] == 0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock_pin] != 1 || ![regexp {^S?DF} [get_property $cell ref_name]]} {
    continue
  }
  set hold 1.0e9
  foreach data [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $data] ne [get_full_name $clock_pin]} {
      set slack [get_property $data slack_min]
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
    }
  }
  set launched 1.0e9
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {$slack ne "" && $slack < $launched} {
      set launched $slack
    }
  }
  if {$hold < $late_hold_floor || $launched < $late_setup_floor} {
    puts [format "eco: %s from port %s at %.1f ps kept on its clock (hold %.1f ps, launched setup %.1f ps)" \
      $name $start [get_property $end slack] $hold $launched]
    continue
  }
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  dict lappend late_registers $net $clock_pin
  puts [format "eco: %s from port %s at %.1f ps takes a late clock (hold %.1f ps, launched setup %.1f ps)" \
    $name $start [get_property $end slack] $hold $launched]
}
set late_buffers 0
dict for {net pins} $late_registers {
  insert_buffer -buffer_cell $clock_pad_master -load_pins $pins -buffer_name eco_late_clock \
    -net_name eco_late_clock_net
  incr late_buffers
}
puts "eco: $late_buffers pad buffers on the clocks of port registers"

# A register file's clock buffer draws about 63 uA at peak, the most of any cell of the top, and the clock
# tree puts it at the end of a row beside its register file, where the row's rails may reach their nearest
# stack only several um away: on run t37 regfile_clock_buffer_2 drew its current through 4.4 um of VSS rail
# (about 21 ohm/um for M1 and M2 together) and dropped 12.8 mV, 1.82% against 1.8%, where the spine's
# cells around it dropped 3.7 mV. A buffer whose farther rail is more than 2 um from a stack moves along
# its row, within 8 um, to the free place (fill and decaps aside) where its farther rail is nearest a
# stack, if that gains at least 1 um; the fill and decaps there are taken out, detailed placement makes
# it legal, and its two nets are routed again.
set rail_stack_reach 2.0
set rail_gain 1.0
set rail_search 8.0
source [file dirname [info script]]/../common/rail_stacks.tcl
set stacks [rail_stacks $block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ir_moved {}
set regfile_buffers {}
foreach inst [$block getInsts] {
  if {[string match regfile_clock_buffer_* [$inst getName]]} {
    lappend regfile_buffers $inst
  }
}
foreach inst $regfile_buffers {
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set width [$box getDX]
  set reach [rail_reach $stacks $inst]
  if {$reach <= $rail_stack_reach * $dbu} continue
  # the cell's VSS rail is the edge on which VSS has stacks, and VDD's the other
  set vss_y [expr {[dict exists $stacks "VSS $y0"] ? $y0 : $y1}]
  set vdd_y [expr {$vss_y == $y0 ? $y1 : $y0}]
  # the cells of the row that stay, other than fill and decaps
  set fixed {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set ob [$other getBBox]
    if {[$ob yMin] >= $y1 || [$ob yMax] <= $y0} continue
    if {abs([$ob xMin] - [$box xMin]) > ($rail_search + 5.0) * $dbu} continue
    set master [[$other getMaster] getName]
    if {[string match DECAP* $master] || [string match FILLER* $master]} continue
    lappend fixed [list [$ob xMin] [$ob xMax]]
  }
  # the free place on the row, within the search, whose farther rail is nearest a stack
  set target ""
  set target_reach $reach
  for {set step 1} {$step * $site_width <= $rail_search * $dbu} {incr step} {
    foreach sign {-1 1} {
      set left [expr {[$box xMin] + $sign * $step * $site_width}]
      set middle [expr {$left + $width / 2}]
      set free 1
      foreach span $fixed {
        if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set cost [expr {max([stack_distance $stacks VSS $vss_y $middle], [stack_distance $stacks VDD $vdd_y $middle])}]
      if {$cost < $target_reach} {
        set target $left
        set target_reach $cost
      }
    }
  }
  if {$target eq "" || $target_reach > $reach - $rail_gain * $dbu} {
    puts [format "eco: %s: its rails %.1f um from a stack, and no free place within %.1f um gains %.1f um" \
      [$inst getName] [expr {$reach / double($dbu)}] $rail_search $rail_gain]
    continue
  }
  # fill and decaps in the way, with a site to spare on each side
  set cleared 0
  foreach other [$block getInsts] {
    set master [[$other getMaster] getName]
    if {![string match DECAP* $master] && ![string match FILLER* $master]} continue
    set ob [$other getBBox]
    if {[$ob yMin] >= $y1 || [$ob yMax] <= $y0} continue
    if {[$ob xMax] <= $target - $site_width || [$ob xMin] >= $target + $width + $site_width} continue
    odb::dbInst_destroy $other
    incr cleared
  }
  puts [format "eco: %s moves %.3f um along its row, its rails %.1f um from a stack before, %d fill cells cleared" \
    [$inst getName] [expr {($target - [$box xMin]) / double($dbu)}] [expr {$reach / double($dbu)}] $cleared]
  $inst setLocation $target $y0
  lappend ir_moved $inst
}

# Only new and resized cells, and the buffers moved above, move while they are made legal.
set changed $ir_moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst in $ir_moved} {
    continue
  } elseif {![dict exists $standing $name] || [lindex [dict get $standing $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $ir_moved {
  puts [format "eco: %s placed with its rails %.1f um from a stack" [$inst getName] \
    [expr {[rail_reach $stacks $inst] / double($dbu)}]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect

# Nets on a new, resized or moved cell, against the cells as they stood, lose their wires and are routed
# again; route_again returns the router's violations.
proc changed_nets {standing nets} {
  global block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
set touched [changed_nets $standing $rewired_nets]
set drc_report $reports/eco_drc.rpt
proc route_again {nets} {
  global drc_report
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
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
  return $violations
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
set violations [route_again $touched]

# later rounds, on the extraction of the routed result
# The first round's repairs read the global routes of what they change, and the extraction after routing
# can disagree both ways: on run t53 a rebuffered path of the merge read -6.2 ps at SS there, and on run
# t54 hold repair had padded paths of tok_data again that had 50 ps of hold to spare. Each later round
# reads a new extraction, takes spare hold buffers off, and in the second round also repairs setup and
# hold again; it moves only what it adds or resizes, and routes the nets that it touches. The third
# round takes off only what the second round's hold repair padded beyond need.
proc eco_round {round repair} {
  global block corners out platform_dir eco_setup_margin hold_margin violations
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/eco_round_$round.spef
  foreach corner $corners {
    read_spef -corner $corner $out/eco_round_$round.spef
  }
  reread_constraints
  set result [slacks "round $round"]
  set standing [dict create]
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  set nets [remove_spare_hold_buffers]
  if {$repair} {
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $hold_margin
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $standing $name] && [lindex [dict get $standing $name] 1] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
        }
      }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    check_placement
    global_connect
  }
  set nets [changed_nets $standing $nets]
  puts "eco: round $round, [dict size $nets] nets routed again"
  if {[dict size $nets]} {
    set violations [route_again $nets]
  } else {
    global_route -end_incremental
  }
  return $result
}
set second [eco_round 2 1]
set third [eco_round 3 0]

# register file clock buffers on a nearer row
# A buffer whose row has no free place nearer a stack stays where it is above, and on run t55
# regfile_clock_buffer_2 kept 4.4 um of rail to its VSS stack and dropped 12.8 mV in sign-off, 1.83%
# against 1.8%. After the last round, such a buffer moves to the free place on its own row or on one of
# the three rows either side, within the same reach along the row, whose farther rail lies nearest a
# stack, if that gains at least 1 um. It takes the row's orientation, the fill and decaps in the way
# are taken out, and its nets are routed again.
set rows_at [dict create]
foreach row [$block getRows] {
  dict set rows_at [[$row getBBox] yMin] $row
}
set row_height [[[lindex [$block getRows] 0] getBBox] getDY]
set row_moved {}
foreach inst $regfile_buffers {
  set box [$inst getBBox]
  set width [$box getDX]
  set reach [rail_reach $stacks $inst]
  if {$reach <= $rail_stack_reach * $dbu} continue
  set target ""
  set target_reach $reach
  foreach offset {0 -1 1 -2 2 -3 3} {
    set y0 [expr {[$box yMin] + $offset * $row_height}]
    set y1 [expr {$y0 + $row_height}]
    if {![dict exists $rows_at $y0]} continue
    # the VSS rail is the edge on which VSS has stacks, and VDD's the other
    if {[dict exists $stacks "VSS $y0"]} {
      set vss_y $y0
      set vdd_y $y1
    } elseif {[dict exists $stacks "VSS $y1"]} {
      set vss_y $y1
      set vdd_y $y0
    } else {
      continue
    }
    set fixed {}
    foreach other [$block getInsts] {
      if {$other eq $inst} continue
      set ob [$other getBBox]
      if {[$ob yMin] >= $y1 || [$ob yMax] <= $y0} continue
      if {abs([$ob xMin] - [$box xMin]) > ($rail_search + 5.0) * $dbu} continue
      set master [[$other getMaster] getName]
      if {[string match DECAP* $master] || [string match FILLER* $master]} continue
      lappend fixed [list [$ob xMin] [$ob xMax]]
    }
    for {set step 0} {$step * $site_width <= $rail_search * $dbu} {incr step} {
      foreach sign {-1 1} {
        if {$offset == 0 && $step == 0} continue
        set left [expr {[$box xMin] + $sign * $step * $site_width}]
        set free 1
        foreach span $fixed {
          if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set middle [expr {$left + $width / 2}]
        set cost [expr {max([stack_distance $stacks VSS $vss_y $middle], [stack_distance $stacks VDD $vdd_y $middle])}]
        if {$cost < $target_reach} {
          set target [list $left $y0]
          set target_reach $cost
        }
      }
    }
  }
  if {$target eq "" || $target_reach > $reach - $rail_gain * $dbu} {
    puts [format "eco: %s: its rails %.1f um from a stack, and no free place on the seven rows round it gains %.1f um" \
      [$inst getName] [expr {$reach / double($dbu)}] $rail_gain]
    continue
  }
  lassign $target left y0
  set cleared 0
  foreach other [$block getInsts] {
    set master [[$other getMaster] getName]
    if {![string match DECAP* $master] && ![string match FILLER* $master]} continue
    set ob [$other getBBox]
    if {[$ob yMin] >= $y0 + $row_height || [$ob yMax] <= $y0} continue
    if {[$ob xMax] <= $left - $site_width || [$ob xMin] >= $left + $width + $site_width} continue
    odb::dbInst_destroy $other
    incr cleared
  }
  puts [format "eco: %s moves %.3f um along and %.3f um across the rows, its rails %.1f um from a stack before, %d fill cells cleared" \
    [$inst getName] [expr {($left - [$box xMin]) / double($dbu)}] [expr {($y0 - [$box yMin]) / double($dbu)}] \
    [expr {$reach / double($dbu)}] $cleared]
  $inst setOrient [[dict get $rows_at $y0] getOrient]
  $inst setLocation $left $y0
  lappend row_moved $inst
}
if {[llength $row_moved]} {
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {$inst ni $row_moved && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_connect
  set row_nets [dict create]
  foreach inst $row_moved {
    puts [format "eco: %s placed with its rails %.1f um from a stack" [$inst getName] \
      [expr {[rail_reach $stacks $inst] / double($dbu)}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set row_nets [$net getName] $net
      }
    }
  }
  set violations [route_again $row_nets]
}

set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "eco: detailed route: $violations violations, $antennas antenna violations"

set summary [open $reports/eco_summary.txt w]
puts $summary "changed_cells [llength $changed]"
puts $summary "rerouted_nets [dict size $touched]"
puts $summary "hold_delay_cells $hold_inserted"
puts $summary "hold_buffers_removed $hold_removed"
puts $summary "late_clock_buffers $late_buffers"
puts $summary "rail_moved_buffers [llength $ir_moved]"
puts $summary "rail_row_moved_buffers [llength $row_moved]"
puts $summary "drc_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "before $before"
puts $summary "second $second"
puts $summary "third $third"
close $summary

write_db $out/eco.odb
