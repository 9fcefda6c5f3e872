read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set vdd [$block findNet VDD]
set vdd_sw [$block findNet VDD_SW]

# a switched slice on the always-on rail
set slice [$block findInst u_slice2]
[$slice findITerm VDD] connect $vdd
puts "moved u_slice2/VDD to VDD"

# one cell without power, one on the switched rail
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
    if {[llength $cells] == 2} break
  }
}
[[lindex $cells 0] findITerm VDD] disconnect
puts "disconnected [[lindex $cells 0] getName]/VDD"
[[lindex $cells 1] findITerm VDD] connect $vdd_sw
puts "moved [[lindex $cells 1] getName]/VDD to VDD_SW"

# a register file on the switched rail
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] connect $vdd_sw
    puts "moved [$inst getName]/VDD to VDD_SW"
    break
  }
}

# an always-on shape on a pin of a switched slice
# The slice pins are straps across the whole slice, so the middle of the widest one lies on it in
# either orientation of the east slices.
set slice [$block findInst u_slice3]
set widest ""
foreach mpin [[[$slice getMaster] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {$widest eq "" || [$box getDX] > [$widest getDX]} {
      set widest $box
    }
  }
}
set master_width [[$slice getMaster] getWidth]
lassign [$slice getLocation] slice_x slice_y
set middle_x [expr {([$widest xMin] + [$widest xMax]) / 2}]
set x [expr {[$slice getOrient] eq "MY" ? $slice_x + $master_width - $middle_x : $slice_x + $middle_x}]
set y [expr {$slice_y + ([$widest yMin] + [$widest yMax]) / 2}]
set swire [lindex [$vdd getSWires] 0]
odb::dbSBox_create $swire [$widest getTechLayer] [expr {$x - 500}] [expr {$y - 50}] [expr {$x + 500}] [expr {$y + 50}] STRIPE
puts "added a VDD shape on [[$widest getTechLayer] getName] over u_slice3/VDD at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"

# a switched strap over the spine
set west [[$block findInst u_slice0] getBBox]
set east [[$block findInst u_slice2] getBBox]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$west xMax] + [$east xMin]) / 2}]
set swire [lindex [$vdd_sw getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] $x [$east yMin] [expr {$x + 2 * $dbu}] [$east yMax] STRIPE
puts "added a VDD_SW strap on M8 at x = [expr {$x / double($dbu)}] um"

# ground marked as a signal net
[$block findNet VSS] setSigType SIGNAL
puts "marked VSS as a signal net"

write_db $::env(CASE_OUTPUT)
