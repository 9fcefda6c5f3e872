# The stitch leaves each chain's port buffer at the chain's last flop, which for the northern bands lies
# some 300 um from the south pins, and repair keeps the buffer where it stands. Each buffer moves beside its
# port behind an AND gate with scan_en, so that scan_out is low whenever scan_en is low, as the slices'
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
  set buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    puts "Error: [$port getName] is not driven by a buffer"
    exit 1
  }
  regexp {\[([0-9]+)\]} [$port getName] -> index
  set name scan_out_gate_$index

  # The gate goes between the last flop and the port buffer, which sign-off wants between any port and
  # logic. A gate left from an earlier stitch drives nothing now.
  set input_net [[$buffer findITerm A] getNet]
  set gate [$block findInst $name]
  set driver NULL
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$gate ne "NULL" && $driver ne $gate} {
    set old_net [[$gate findITerm Y] getNet]
    $gate setDoNotTouch 0
    odb::dbInst_destroy $gate
    if {$old_net ne "NULL" && [llength [loads_of $old_net]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    set gate NULL
  }
  if {$gate eq "NULL"} {
    set gate [odb::dbInst_create $block $and_master $name]
    set gate_net [odb::dbNet_create $block ${name}_net]
    [$gate findITerm A] connect $input_net
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm Y] connect $gate_net
    set buffer_input [$buffer findITerm A]
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $buffer_input disconnect
    $buffer_input connect $gate_net
    $buffer setDoNotTouch $kept
    $gate setDoNotTouch 1
  }

  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {[$core yMin] + [$block getDbUnitsPerMicron]}]
  $buffer setLocation $x $y
  $gate setLocation $x [expr {$y + [$block getDbUnitsPerMicron]}]
  $gate setPlacementStatus PLACED
}
