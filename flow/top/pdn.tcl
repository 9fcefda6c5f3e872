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

# switched slices' outline, with the channel between them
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

# The top grid's M9 is held off the switched slices, which get theirs in the second pass.
set m9_blockage [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M9] $xmin $ymin $xmax $ymax]
pdngen
odb::dbObstruction_destroy $m9_blockage

# switched straps
# A macro grid with straps would clear the top grid over the east slices and cut their
# ground off, so VDD_SW is added in a second pass, in the free third of each pitch, over
# one region that holds both east slices and the channel between them.
pdngen -reset
set region [odb::dbRegion_create $block switched]
odb::dbBox_create $region $xmin $ymin $xmax $ymax
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SWITCHED -region switched -power VDD_SW -ground VSS

# offsets from a region's edge that put a strap on the top grid's pitch, and in its free third
proc region_offset {core_edge region_edge offset pitch} {
  set value [expr {fmod(($core_edge - $region_edge) / double($::dbu) + $offset, $pitch)}]
  return [expr {$value < 0 ? $value + $pitch : $value}]
}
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
add_pdn_stripe -grid switched -layer M9 -width $mesh_width -pitch $mesh_pitch -nets {VDD_SW} \
  -offset [region_offset [$core_box xMin] $xmin $m9_offset $mesh_pitch]
add_pdn_stripe -grid switched -layer M9 -width $mesh_width -pitch $mesh_pitch -nets {VSS} \
  -offset [region_offset [$core_box xMin] $xmin [expr {$m9_offset + $mesh_pitch / 3.0}] $mesh_pitch]
add_pdn_connect -grid switched -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid switched -layers {M7 M8}
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

define_pdn_grid -name switched_slices -macro -instances $switched_slices -voltage_domains SWITCHED
add_pdn_connect -grid switched_slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
pdngen

# spine straps
# The spine's cells reached M7 from their rails only through via stacks at the M7 straps, and a register
# file's clock buffer 8 um from the nearest one dropped 2.7% with every layer above M6 ideal (run t22).
# The spine gets M5 and M6 straps of its own in a third pass, over a region that stops short of the
# slices' edge pins.
pdngen -reset
set spine_x0 [$core_box xMin]
set spine_x1 [$core_box xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vcache_slice"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
  }
}
set clearance [expr {round($spine_edge_clearance * $dbu)}]
set spine_region [odb::dbRegion_create $block spine_grid]
odb::dbBox_create $spine_region [expr {$spine_x0 + $clearance}] [$core_box yMin] [expr {$spine_x1 - $clearance}] [$core_box yMax]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SPINE -region spine_grid -power VDD -ground VSS

define_pdn_grid -name spine -voltage_domains SPINE
add_pdn_stripe -grid spine -layer M5 -width $spine_m5_width -pitch $spine_m5_pitch -nets {VDD} \
  -offset [region_offset [$core_box xMin] [expr {$spine_x0 + $clearance}] $spine_m5_vdd_offset $spine_m5_pitch]
add_pdn_stripe -grid spine -layer M5 -width $spine_m5_width -pitch $spine_m5_pitch -nets {VSS} \
  -offset [region_offset [$core_box xMin] [expr {$spine_x0 + $clearance}] $spine_m5_vss_offset $spine_m5_pitch]
add_pdn_stripe -grid spine -layer M6 -width $spine_m6_width -pitch $spine_m6_pitch -offset $spine_m6_offset \
  -nets {VDD VSS} -spacing $spine_m6_spacing
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
pdngen
odb::dbRegion_destroy $spine_region

# The generator gives the M4 landing of these stacks' M4-to-M5 vias a height of 96 nm, an even multiple of
# M4's minimum width, which the deck forbids (M4.W.3, 21,208 markers in sign-off of run t26); the slice's
# identical stacks land on 24 nm. Each such via is swapped for a copy with the slice's landing.
set swaps 0
foreach via [$block getVias] {
  if {[string match VIA45_* [$via getName]] || [string match VIA34_* [$via getName]]} {
    set tall 0
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq "M4" && [$box getDY] > $m4_landing_height} {
        set tall 1
      }
    }
    if {!$tall} continue
    set copy [odb::dbVia_create $block [$via getName]_m4]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M4"} {
        set half_w [expr {min(max(abs([$box xMin]), abs([$box xMax])), $m4_landing_half_width)}]
        set half_h [expr {$m4_landing_height / 2}]
        odb::dbBox_create $copy $layer [expr {-$half_w}] [expr {-$half_h}] $half_w $half_h
      } else {
        odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set swapped($via) $copy
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      if {![info exists swapped($via)]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $swapped($via) $x $y $shape
      incr swaps
    }
  }
}
puts "spine straps: $swaps vias with a tall M4 landing replaced"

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
