source [file dirname [info script]]/settings/place.tcl
source [file dirname [info script]]/settings/scan.tcl
set stage_input $::env(FLOW_OUT)/pdn.odb
source [file dirname [info script]]/../common/load.tcl
set block [ord::get_db_block]

# port buffers
buffer_ports -inputs -outputs

# attribute port registers
# The registers that drive attr_* and those that capture the attr_* inputs, found from the ports, are
# held to a strip under the spine's north edge, where the pins are. The port leaves 250 ps inside the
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

proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^S?DF} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set attr_registers {}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "OUTPUT" && [string match attr_* [$port getName]]} {
    set register [driving_register [$port getNet]]
    if {$register ne "NULL"} {
      lappend attr_registers $register
    }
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
if {[llength $attr_registers] < 1026} {
  puts "Error: found [llength $attr_registers] attribute port registers, expected at least 1026"
  exit 1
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
