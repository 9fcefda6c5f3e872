# The stitch leaves each chain's port buffer at the chain's last flop, which for the northern bands lies
# some 300 um from the south pins, and repair keeps the buffer where it stands. Each buffer is moved
# beside its port, so that repair buffers the long wire from the last flop instead.
foreach chain $scan_chains {
  set port [$block findBTerm [lindex $chain 1]]
  set buffer NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    puts "Error: [$port getName] is not driven by a buffer"
    exit 1
  }
  set pin [$port getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core yMin] + [$block getDbUnitsPerMicron]}]
}
