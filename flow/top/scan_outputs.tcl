# The stitch leaves each chain's port buffer at the chain's last flop, which for the northern bands lies
# some 300 um from the south pins, and repair keeps the buffer where it stands. Each buffer becomes an AND
# gate with scan_en beside its port, so that scan_out is low whenever scan_en is low, as the slices'
# outputs are at the boundaries, and no functional path reaches it. Repair then buffers the long wire
# from the last flop.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_en_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

foreach chain $scan_chains {
  set port [$block findBTerm [lindex $chain 1]]
  set port_net [$port getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    puts "Error: [$port getName] has no driver"
    exit 1
  }
  regexp {\[([0-9]+)\]} [$port getName] -> index
  set name scan_out_gate_$index

  if {[string match BUF* [[$driver getMaster] getName]]} {
    # a gate left from an earlier stitch drives nothing now
    set old [$block findInst $name]
    if {$old ne "NULL"} {
      set old_net [[$old findITerm Y] getNet]
      $old setDoNotTouch 0
      odb::dbInst_destroy $old
      if {$old_net ne "NULL" && [llength [loads_of $old_net]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    set gate [odb::dbInst_create $block $and_master $name]
    [$gate findITerm A] connect [[$driver findITerm A] getNet]
    [$gate findITerm B] connect $scan_en_net
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    $port disconnect
    odb::dbNet_destroy $port_net
    set port_net [odb::dbNet_create $block ${name}_net]
    $port connect $port_net
    [$gate findITerm Y] connect $port_net
    $gate setDoNotTouch 1
    set driver $gate
  } elseif {[$driver getName] ne $name} {
    puts "Error: [$port getName] is driven by [$driver getName], not by a buffer or its gate"
    exit 1
  }

  set pin [$port getBBox]
  set core [$block getCoreArea]
  $driver setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMin] + [$block getDbUnitsPerMicron]}]
  $driver setPlacementStatus PLACED
}
