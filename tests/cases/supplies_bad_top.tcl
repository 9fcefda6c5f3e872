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
