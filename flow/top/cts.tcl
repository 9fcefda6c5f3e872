source [file dirname [info script]]/settings/cts.tcl
source [file dirname [info script]]/settings/scan.tcl
set stage_input $::env(FLOW_OUT)/place.odb
set corners {SS FF}
source [file dirname [info script]]/../common/load.tcl
set block [ord::get_db_block]

# register files off the macro tree
# The tree builder gives macros a tree of their own and clocks them well ahead of the registers around
# them, which costs hold buffers on every macro input. The register files' clock pins leave the clock
# net while the tree is built and then join the leaf net of the nearest register that has no clock gate.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "vcache_slice"} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "clock tree: [llength $macro_clocks] register file clock pins held off the tree"

# The slices' clock pins are sinks with the insertion delay of their views, so the tree reaches them
# early by that much. The skew limit keeps the builder from spending skew on data paths.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ungated clock nets, from the port through the tree's buffers and never through a clock gate
set ungated [dict create [$clock_net getName] 1]
set frontier [list $clock_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![dict exists $ungated [$output getName]]} {
      dict set ungated [$output getName] 1
      lappend frontier $output
    }
  }
}

set register_leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^S?DF} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && $net ne $clock_net && [dict exists $ungated [$net getName]]} {
    lappend register_leaves [concat [list $net] [centre [$inst getBBox]]]
  }
}
foreach iterm $macro_clocks {
  lassign [centre [$iterm getBBox]] x y
  set best ""
  set best_distance 0
  foreach leaf $register_leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "clock tree: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Chains again, leaf by leaf, with the slice's reorder, since the top's chains follow the same bands.
# Neighbours in a band often sit behind different clock gates of the response buffer, and a shift
# between them needed a hold buffer.
set scan_chains {}
for {set chain $top_chain_first} {$chain < $top_chain_first + $top_chain_count} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file dirname [info script]]/../slice/scan_reorder.tcl
source [file dirname [info script]]/scan_outputs.tcl

# port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Engine ports reach their slice pins through a port buffer alone, and their hold at those pins is the
# slice's own budget. Padding them in the top took 16,900 hold buffers and cost their setup 250 ps, so
# their nets are kept as they stand.
set engine_nets 0
foreach port [$block getBTerms] {
  if {![regexp {^eng[0-3]_} [$port getName]]} continue
  set net [$port getNet]
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    puts "Error: port [$port getName] has no port buffer"
    exit 1
  }
  set inner [expr {[$port getIoType] eq "INPUT" ? [[$buffer findITerm Y] getNet] : [[$buffer findITerm A] getNet]}]
  set slice_only 1
  foreach iterm [$inner getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $buffer && [[$inst getMaster] getName] ne "vcache_slice"} {
      set slice_only 0
    }
  }
  if {$slice_only} {
    $net setDoNotTouch 1
    $inner setDoNotTouch 1
    $buffer setDoNotTouch 1
    incr engine_nets
  }
}
puts "engine ports kept as they stand: $engine_nets"

estimate_parasitics -placement
repair_timing -setup
unset_dont_use $hold_cells
set_hold_only [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# balance between the slices and the top's own registers
estimate_parasitics -placement
set stage cts
source [file dirname [info script]]/../common/summary.tcl
set summary [open $reports/cts_summary.txt a]
foreach corner $corners {
  puts $summary [format "top_mean_arrival_ps_%s %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
close $summary
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -through [get_pins {u_slice*/*}] -group_path_count 10 > $reports/cts_slice_setup.rpt
report_checks -path_delay min -through [get_pins {u_slice*/*}] -group_path_count 10 > $reports/cts_slice_hold.rpt

write_db $out/cts.odb
write_def $out/cts.def
