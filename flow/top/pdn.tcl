source [file dirname [info script]]/settings/pdn.tcl

set out $::env(FLOW_OUT)
read_db $out/floorplan.odb
set block [ord::get_db_block]

# supplies
# A pin keeps the first rule that joins it, so the switched slices come first.
add_global_connection -net VDD_SW -inst_pattern $switched_slices -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# top grid
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
# VDD and VSS take two thirds of each pitch, and the last third is left for VDD_SW.
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -nets {VDD VSS} \
  -spacing [expr {$m7_pitch / 3.0 - $m7_width}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset -nets {VDD VSS} \
  -spacing [expr {$mesh_pitch / 3.0 - $mesh_width}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset -nets {VDD VSS} \
  -spacing [expr {$mesh_pitch / 3.0 - $mesh_width}]
add_pdn_connect -grid top -layers {M1 M2}
# The via arrays at the M7 straps need the cut pitch that the spacing rules accept (V6.S.1-2-3 on run
# t19, 85,362 markers without it).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# slices
define_pdn_grid -name slices -macro -cells {^vcache_slice$} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# spine macros
define_pdn_grid -name spine_macros -macro -cells {^fakeregfile_} -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid spine_macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset -nets {VDD VSS}
add_pdn_stripe -grid spine_macros -layer M6 -width $macro_m6_width -pitch $macro_m6_pitch -nets {VDD VSS}
add_pdn_connect -grid spine_macros -layers {M4 M5}
add_pdn_connect -grid spine_macros -layers {M5 M6}
add_pdn_connect -grid spine_macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# switched straps
# A macro grid with straps would clear the top grid over the east slices and cut their
# ground off, so VDD_SW is added in a second pass, in the free third of each pitch, over
# one region that holds both east slices and the channel between them.
pdngen -reset
set dbu [$block getDbUnitsPerMicron]
set xmin 1e12
set ymin 1e12
set xmax -1e12
set ymax -1e12
foreach inst [$block getInsts] {
  if {![regexp $switched_slices [$inst getName]]} continue
  set box [$inst getBBox]
  set xmin [expr {min($xmin, [$box xMin])}]
  set ymin [expr {min($ymin, [$box yMin])}]
  set xmax [expr {max($xmax, [$box xMax])}]
  set ymax [expr {max($ymax, [$box yMax])}]
}
set region [odb::dbRegion_create $block switched]
odb::dbBox_create $region $xmin $ymin $xmax $ymax
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SWITCHED -region switched -power VDD_SW -ground VSS

# offset from the region's edge that puts a strap in the free third of the top grid's pitch
set core_box [$block getCoreArea]
proc switched_offset {core_edge region_edge offset pitch} {
  set value [expr {fmod(($core_edge - $region_edge) / double($::dbu) + $offset + 2.0 * $pitch / 3.0, $pitch)}]
  return [expr {$value < 0 ? $value + $pitch : $value}]
}

define_pdn_grid -name switched -voltage_domains SWITCHED -pins {M9}
add_pdn_stripe -grid switched -layer M7 -width $m7_width -pitch $m7_pitch -nets {VDD_SW} \
  -offset [switched_offset [$core_box xMin] $xmin $m7_offset $m7_pitch]
add_pdn_stripe -grid switched -layer M8 -width $mesh_width -pitch $mesh_pitch -nets {VDD_SW} \
  -offset [switched_offset [$core_box yMin] $ymin $m8_offset $mesh_pitch]
add_pdn_stripe -grid switched -layer M9 -width $mesh_width -pitch $mesh_pitch -nets {VDD_SW} \
  -offset [switched_offset [$core_box xMin] $xmin $m9_offset $mesh_pitch]
add_pdn_connect -grid switched -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid switched -layers {M7 M8}
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

define_pdn_grid -name switched_slices -macro -instances $switched_slices -voltage_domains SWITCHED
add_pdn_connect -grid switched_slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
pdngen

# checks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vcache_slice"} continue
  set name [$inst getName]
  set expected [expr {[regexp $switched_slices $name] ? "VDD_SW" : "VDD"}]
  set net [[$inst findITerm VDD] getNet]
  if {$net eq "NULL" || [$net getName] ne $expected} {
    puts "Error: $name/VDD is not on $expected"
    exit 1
  }
}
foreach net {VDD VSS VDD_SW} {
  check_power_grid -net $net -floorplanning
}

write_db $out/pdn.odb
