source [file dirname [info script]]/settings/place.tcl
source [file dirname [info script]]/settings/scan.tcl
set stage_input $::env(FLOW_OUT)/pdn.odb
source [file dirname [info script]]/../common/load.tcl
set block [ord::get_db_block]

# port buffers
buffer_ports -inputs -outputs

# attribute port registers
# The registers that drive attr_* and those that capture the attr_* inputs, found from the ports, are
# held to a strip under the spine's north edge, where the pins are. The output registers are the output
# FIFO's entries and its read pointer copies, found through the port buffer and the FIFO's select. The port
# leaves 250 ps inside the
# cache on each side. Left free, the attr_rsp_data registers sat up to 130 um south of their pins among
# the response buffer, and the late attr_rsp_ready reached its registers through long buffer chains.
set dbu [$block getDbUnitsPerMicron]
set spine_x0 [[$block getDieArea] xMin]
set spine_x1 [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vcache_slice"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
  }
}
set core [$block getCoreArea]

# registers behind a net, through at most this many cells of logic
proc driving_registers {net depth} {
  set found {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    return {}
  }
  if {[regexp {^S?DF} [[$driver getMaster] getName]]} {
    return [list $driver]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend found {*}[driving_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

set attr_registers {}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [string match attr_* [$port getName]]} {
    lappend attr_registers {*}[driving_registers [$port getNet] $attr_port_logic_depth]
  }
}
foreach pin [get_fanout -from [get_ports -filter "direction == input" attr_*] -endpoints_only] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [regexp {^S?DF} [[$inst getMaster] getName]]} {
    lappend attr_registers $inst
  }
}
set attr_registers [lsort -unique $attr_registers]
set region [odb::dbRegion_create $block attr_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $spine_x0 [expr {[$core yMax] - round($attr_port_depth * $dbu)}] $spine_x1 [$core yMax]
set group [odb::dbGroup_create $region attr_port]
foreach inst $attr_registers {
  $group addInst $inst
}
puts "attribute port: [llength $attr_registers] registers held under the north edge"
if {[llength $attr_registers] < 2080} {
  puts "Error: found [llength $attr_registers] attribute port registers, expected at least 2080"
  exit 1
}

# boundary registers
# Each boundary's registers are held in a column along its slice's inner edge, so that no path crosses
# a slice edge with more than its pin-to-register wire. Left free, a head register of slice 1 sat 147 um
# from its pin, and flat timing missed across that edge (run t18).
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "vcache_slice"} continue
  if {![regexp {^u_slice([0-3])$} [$slice getName] -> k]} continue
  set box [$slice getBBox]
  set depth [expr {round(([regexp {^u_slice[23]$} [$slice getName]] ? $boundary_depth_switched : $boundary_depth) * $dbu)}]
  if {[$slice getOrient] eq "R0"} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + $depth}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - $depth}]
  }
  set region [odb::dbRegion_create $block boundary_$k]
  $region setRegionType INCLUSIVE
  # the attribute port strip along the north edge stays a region of its own
  set y1 [expr {min([$box yMax], [$core yMax] - round($attr_port_depth * $dbu))}]
  odb::dbBox_create $region $x0 [$box yMin] $x1 $y1
  set group [odb::dbGroup_create $region boundary_$k]
  set count 0
  set prefix "g_boundary\\\[$k\\\].u_boundary."
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [regexp {^S?DF} [[$inst getMaster] getName]]} {
      $group addInst $inst
      incr count
    }
  }
  # the switched slices' clamps, and any other cell that a slice output drives but a port buffer, go
  # with the registers
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $slice || [[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
      set port_buffer 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
          set port_buffer 1
        }
      }
      if {$port_buffer} continue
      $group addInst $inst
      incr count
    }
  }
  puts "boundary $k: $count registers and slice output loads held along the inner edge of [$slice getName]"
  if {$count < 1800} {
    puts "Error: found $count boundary registers of slice $k, expected at least 1800"
    exit 1
  }
}

global_placement -timing_driven -density $place_density

# top scan chains
set scan_chains {}
for {set chain $top_chain_first} {$chain < $top_chain_first + $top_chain_count} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file dirname [info script]]/../common/scan_stitch.tcl

# top chain outputs
source [file dirname [info script]]/scan_outputs.tcl

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
global_connect

# reports
# The return paths into the merge and the attribute port are the known risks, so they get
# reports of their own. The slices are timed only where the slice's view was read.
estimate_parasitics -placement
set stage place
source [file dirname [info script]]/../common/summary.tcl
report_checks -path_delay max -through [get_pins -hierarchical u_merge*] -group_path_count $report_paths \
  -fields {slew cap fanout} > $reports/place_merge.rpt
report_checks -path_delay max -to [get_ports attr_*] -group_path_count $report_paths > $reports/place_attr_out.rpt
report_checks -path_delay max -from [get_ports attr_*] -group_path_count $report_paths > $reports/place_attr_in.rpt

set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box getDX] * double([$box getDY]) / 1.0e6}]
}
set views [expr {[info exists ::env(FLOW_BLOCK_LIBS)] && $::env(FLOW_BLOCK_LIBS) ne "" ? $::env(FLOW_BLOCK_LIBS) : "none"}]
set summary [open $reports/place_summary.txt a]
puts $summary [format "row_area_um2 %.1f" $rows]
puts $summary [format "row_utilization %.3f" [expr {$cell_area / $rows}]]
puts $summary "slice_view $views"
close $summary

write_db $out/place.odb
write_def $out/place.def
