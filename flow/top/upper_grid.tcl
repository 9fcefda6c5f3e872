# Upper grid: the M8 and M9 mesh laid again on the routed database, a change of metal above the signal
# layers alone.
#
# The top's signals route on M1 to M7 and its M7 straps stay, so no wire, cell or lower strap moves. The
# mesh is not changed in the grid stage because the placement follows the whole grid: with the same
# netlist and a grid that differed only in M8 and M9, placement moved 17,008 cells and the routed top
# missed setup by 130 ps at SS, while the grid stage's old database placed every cell as on run t36.
# The settings and their reasons are in settings/upper_grid.tcl.
source [file dirname [info script]]/settings/pdn.tcl
source [file dirname [info script]]/settings/upper_grid.tcl

set out $::env(FLOW_OUT)
read_db $out/eco.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# the old mesh: M8 and M9 shapes, the vias above M7, and the supply pins on M9
proc via_bottom {box} {
  set via [$box getBlockVia]
  if {$via ne "NULL"} {
    return [[$via getBottomLayer] getName]
  }
  return [[[$box getTechVia] getBottomLayer] getName]
}
set removed 0
foreach name {VDD VSS VDD_SW} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set drop [expr {[via_bottom $box] in {M7 M8}}]
      } else {
        set drop [expr {[[$box getTechLayer] getName] in {M8 M9}}]
      }
      if {$drop} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
puts "upper grid: $removed shapes and vias of the old mesh removed"

# the switched slices' outline, which the grid stage made a region
set region [$block findRegion switched]
if {$region eq "NULL"} {
  fail "the database has no region switched"
}
set box [lindex [$region getBoundaries] 0]
set xmin [$box xMin]
set ymin [$box yMin]
set xmax [$box xMax]
set ymax [$box yMax]
set core_box [$block getCoreArea]

# offsets from a region's edge that put a strap on the top grid's pitch, in the same place or in the free
# third
proc region_offset {core_edge region_edge offset pitch} {
  set value [expr {fmod(($core_edge - $region_edge) / double($::dbu) + $offset, $pitch)}]
  return [expr {$value < 0 ? $value + $pitch : $value}]
}
proc switched_offset {core_edge region_edge offset pitch} {
  return [region_offset $core_edge $region_edge [expr {$offset + 2.0 * $pitch / 3.0}] $pitch]
}

# The generator works only with the macros fixed; the routed database has them placed, and they keep
# their status after.
set macro_status {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}

# first pass: M8 in thirds over the whole die, and M9 in halves held off the switched slices
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
define_pdn_grid -name upper -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid upper -layer M8 -width $upper_m8_width -pitch $upper_m8_pitch -offset $upper_m8_offset \
  -nets {VDD VSS} -spacing [expr {$upper_m8_pitch / 3.0 - $upper_m8_width}]
add_pdn_stripe -grid upper -layer M9 -width $upper_m9_width -pitch $upper_m9_pitch -offset $upper_m9_offset \
  -nets {VDD VSS} -spacing [expr {$upper_m9_pitch / 2.0 - $upper_m9_width}]
add_pdn_connect -grid upper -layers {M7 M8}
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $upper_cut_pitch_m8_m9
set m9_blockage [odb::dbObstruction_create $block [$tech findLayer M9] $xmin $ymin $xmax $ymax]
pdngen
odb::dbObstruction_destroy $m9_blockage

# second pass over the switched slices: VDD_SW in M8's free third, and VDD_SW and VSS on M9
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SWITCHED -region switched -power VDD_SW -ground VSS
define_pdn_grid -name upper_switched -voltage_domains SWITCHED -pins {M9}
add_pdn_stripe -grid upper_switched -layer M8 -width $upper_m8_width -pitch $upper_m8_pitch -nets {VDD_SW} \
  -offset [switched_offset [$core_box yMin] $ymin $upper_m8_offset $upper_m8_pitch]
add_pdn_stripe -grid upper_switched -layer M9 -width $upper_m9_width -pitch $upper_m9_pitch -nets {VDD_SW VSS} \
  -offset [region_offset [$core_box xMin] $xmin $upper_m9_offset $upper_m9_pitch] \
  -spacing [expr {$upper_m9_pitch / 2.0 - $upper_m9_width}]
add_pdn_connect -grid upper_switched -layers {M7 M8}
add_pdn_connect -grid upper_switched -layers {M8 M9} -cut_pitch $upper_cut_pitch_m8_m9
pdngen

foreach {inst status} $macro_status {
  $inst setPlacementStatus $status
}

# checks: each net has its mesh, is joined in one piece, and the slices keep their supplies
foreach name {VDD VSS VDD_SW} {
  set count(M8) 0
  set count(M9) 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {[info exists count($layer)]} {
          incr count($layer)
        }
      }
    }
  }
  puts "upper grid: $name has $count(M8) M8 and $count(M9) M9 shapes"
  if {!$count(M8) || !$count(M9)} {
    fail "$name has no M8 or no M9 in the upper grid"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vcache_slice"} continue
  set name [$inst getName]
  set expected [expr {[regexp $switched_slices $name] ? "VDD_SW" : "VDD"}]
  set net [[$inst findITerm VDD] getNet]
  if {$net eq "NULL" || [$net getName] ne $expected} {
    fail "$name/VDD is not on $expected"
  }
}
foreach net {VDD VSS VDD_SW} {
  check_power_grid -net $net
}

write_db $out/grid.odb
