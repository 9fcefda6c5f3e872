proc rail_stacks {block} {
  # the x of each stack from the M2 rails upwards, by net and rail height
  set stacks [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        set bottom [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$box getTechVia] getBottomLayer] getName]}]
        if {$bottom ne "M2"} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend stacks "$name $y" [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return $stacks
}
proc stack_distance {stacks net y x} {
  if {![dict exists $stacks "$net $y"]} {
    return 1e12
  }
  set best 1e12
  foreach sx [dict get $stacks "$net $y"] {
    set best [expr {min($best, abs($sx - $x))}]
  }
  return $best
}
proc rail_reach {stacks inst} {
  # the farther of the cell's two rails from its nearest stack, from the cell's middle
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set worst 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} continue
    foreach y [list [$box yMin] [$box yMax]] {
      set d [stack_distance $stacks [$net getName] $y $x]
      if {$d < 1e12} {
        set worst [expr {max($worst, $d)}]
      }
    }
  }
  return $worst
}
