set stage_input $::env(FLOW_OUT)/pdn.odb
source [file dirname [info script]]/../common/load.tcl

# return registers
# The flops that drive attr_rsp_*, with the inverters behind them and the
# gate before each D, are held to the inner edge above the macro row. Left
# free the flops sit beside the macros, whose blockage of M1 to M4 leaves
# their 1,000 wires only M6 over the row and the 26 um strip east of it on the
# way to the pins, and the gates gather in one channel whose foot overflows.
# The triangle's registers stay free, because the position copies stand at
# the far end of the row and held here their read paths missed at FF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set row_top 0
set row_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
  }
}
set return_width 40.0
set region [odb::dbRegion_create $block return_registers]
odb::dbBox_create $region [expr {[$die xMax] - round($return_width * $dbu)}] [expr {$row_top + 2 * $dbu}] \
  [$die xMax] [$die yMax]
set group [odb::dbGroup_create $region return_registers]
set held 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || ![regexp {^attr_rsp_} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    $group addInst $driver
    incr held
    set net NULL
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|BUF)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^S?DFF|^SDF} $master] && [[$driver findITerm D] getNet] ne "NULL"} {
      foreach iterm [[[$driver findITerm D] getNet] getITerms] {
        set gate [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$gate getMaster] isBlock] && ![regexp {^S?DF} [[$gate getMaster] getName]]} {
          $group addInst $gate
          incr held
        }
      }
    }
  }
}
puts "return registers: $held cells held to the inner edge"

# No logic beside the ends of the macro row. Logic placed there reached the
# rest of the slice only over the macros and up the strips, both of which
# overflowed in global routing. The blockages are soft, because the strips'
# taps and end caps stand in them.
set row_west [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_west [expr {min($row_west, [[$inst getBBox] xMin])}]
  }
}
set strip [odb::dbBlockage_create $block [expr {$row_east + 2 * $dbu}] 0 [$die xMax] $row_top]
$strip setSoft
set strip [odb::dbBlockage_create $block 0 0 [expr {$row_west - 2 * $dbu}] $row_top]
$strip setSoft

# port buffers
# Sign-off wants a buffer between each port and the logic behind it. An input
# whose net meets a gate directly gets one, and so does every output that a
# register does not drive directly, since repair may later put logic on a net
# that a synthesis buffer drives now (tri_position[383] on run s34). They are
# set dont_touch so that repair keeps them. The stitch buffers the scan
# outputs. Outputs get a stronger buffer, because dont_touch keeps repair from
# sizing it and the output budgets leave the select behind tri_position little
# time.
set input_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set output_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk scan_en}
      || [string match {scan_out*} [$port getName]]} {
    continue
  }
  set direction [$port getIoType]
  set pins [$net getITerms]
  set gates 0
  foreach iterm $pins {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      if {![regexp {^(SDF|DFF)} $master] && ![$inst isDoNotTouch]} {
        incr gates
      }
    } elseif {![regexp {^(BUF|INV|SDF|DFF|ICG)} $master]} {
      incr gates
    }
  }
  if {!$gates || $direction ni {INPUT OUTPUT}} {
    continue
  }
  set master [expr {$direction eq "INPUT" ? $input_buffer : $output_buffer}]
  set buffer [odb::dbInst_create $block $master port_buffer_$buffered]
  set inner [odb::dbNet_create $block port_buffer_${buffered}_net]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$direction eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  incr buffered
}
puts "port buffers: $buffered ports"

global_placement -timing_driven -density 0.65

# 16 chains, scan_in[0] and scan_out[0] at the south
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set scan_enable_tree 1
source [file dirname [info script]]/../common/scan_stitch.tcl
source [file dirname [info script]]/pins.tcl
global_connect

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
set stage place
source [file dirname [info script]]/../common/summary.tcl

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
