read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# a tap without ground
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    [$inst findITerm VSS] disconnect
    puts "disconnected [$inst getName]/VSS"
    break
  }
}

# a routed net that loses its wires
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] >= 2 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "removed the wires of [$net getName]"
    break
  }
}

write_db $::env(CASE_OUTPUT)
