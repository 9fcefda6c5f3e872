foreach name {CHECK_LEVEL CHECK_STATE CHECK_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set state $::env(CHECK_STATE)
set database $::env(CHECK_DB)
if {$level ni {vcache_slice vcache} || $state ni {placed routed}} {
  puts "FAIL setup: level $level and state $state are not vcache_slice or vcache and placed or routed"
  exit 1
}
if {![file readable $database]} {
  puts "FAIL setup: $database cannot be read"
  exit 1
}

# rails of the slices and of everything else
set switched_slices {^u_slice[23]$}
set power_of_switched VDD_SW
set power_of_others VDD
set ground VSS
set supply_nets [expr {$level eq "vcache" ? {VDD VDD_SW VSS} : {VDD VSS}}]

set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc some {items {count 4}} {
  set shown [lrange $items 0 [expr {$count - 1}]]
  set rest [expr {[llength $items] - [llength $shown]}]
  return [expr {$rest > 0 ? "[join $shown {, }] and $rest more" : [join $shown {, }]}]
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# A Tcl error ends the check as a failure, since the closing line is then missing.
if {[catch {

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL setup: $database does not hold $level"
  exit 1
}

# supply nets
set faults {}
set shape_count {}
foreach name $supply_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "$name is missing"
    continue
  }
  set expected [expr {$name eq $ground ? "GROUND" : "POWER"}]
  if {[$net getSigType] ne $expected || ![$net isSpecial]} {
    lappend faults "$name is [$net getSigType], special [$net isSpecial]"
  }
  set shapes 0
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  if {!$shapes || ![llength [$net getBTerms]]} {
    lappend faults "$name has $shapes special shapes and [llength [$net getBTerms]] pins"
  }
  lappend shape_count "$name $shapes shapes"
}
verdict supply_nets [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [some $faults] : [join $shape_count {, }]}]

# supply pins of every instance
# Every cell, tap, filler and macro must have each power and ground pin on
# its own rail. At the top only the switched slices take VDD_SW.
set supply_pins_of {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend pins [$mterm getName] [$mterm getSigType]
      }
    }
    dict set supply_pins_of [$master getName] $pins
  }
}

set counts [dict create cell 0 tap 0 fill 0 macro 0 slice 0]
set pin_total 0
set unconnected {}
set misplaced {}
set no_supply {}
set slice_faults {}
set slice_report {}
set kind_faults [dict create cell {} tap {} fill {} macro {} slice {}]
set kind_nets [dict create cell {} tap {} fill {} macro {} slice {}]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  if {[$master getName] eq "vcache_slice"} {
    set kind slice
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind tap
  } elseif {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    set kind fill
  } else {
    set kind cell
  }
  dict incr counts $kind
  if {$kind eq "macro"} {
    dict incr macro_masters [$master getName]
  }

  set switched [expr {$level eq "vcache" && [regexp $switched_slices $name]}]
  set power [expr {$switched ? $power_of_switched : $power_of_others}]
  set pins [dict get $supply_pins_of [$master getName]]
  set types [dict values $pins]
  if {"POWER" ni $types || "GROUND" ni $types} {
    lappend no_supply "$name ([$master getName])"
  }
  foreach {pin type} $pins {
    incr pin_total
    set iterm [$inst findITerm $pin]
    set net [net_name $iterm]
    set expected [expr {$type eq "GROUND" ? $ground : $power}]
    if {$net eq "none"} {
      lappend unconnected $name/$pin
    } elseif {$net ne $expected} {
      lappend misplaced "$name/$pin on $net"
    }
    if {$net ne $expected} {
      dict lappend kind_faults $kind "$name/$pin on $net, not $expected"
    }
    if {$net ni [dict get $kind_nets $kind]} {
      dict lappend kind_nets $kind $net
    }
    if {$kind eq "slice"} {
      if {$net ne $expected} {
        lappend slice_faults "$name/$pin on $net, not $expected"
      } else {
        dict lappend slice_report $name "$pin on $net"
      }
    }
  }
}

if {$level eq "vcache"} {
  set names [lsort [dict keys $slice_report]]
  set detail [join [lmap slice $names {string cat $slice " " [join [dict get $slice_report $slice] {, }]}] {; }]
  set ok [expr {![llength $slice_faults] && [dict get $counts slice] == 4}]
  if {[llength $slice_faults]} {
    set detail [some $slice_faults]
  } elseif {[dict get $counts slice] != 4} {
    set detail "[dict get $counts slice] slices, not 4"
  }
  verdict slice_rails $ok $detail
}

# The same ties by kind at the top: its standard cells (with taps and fill)
# and its register files must be on VDD and VSS alone.
if {$level eq "vcache"} {
  set faults {}
  set count 0
  set nets {}
  foreach kind {cell tap fill} {
    lappend faults {*}[dict get $kind_faults $kind]
    incr count [dict get $counts $kind]
    lappend nets {*}[dict get $kind_nets $kind]
  }
  set nets [lsort -unique $nets]
  set detail "$count cells, taps and fill on [join $nets {, }]"
  if {[llength $faults]} {
    set detail "[llength $faults] pins off their rail: [some $faults]"
  }
  verdict top_cells [expr {$count > 0 && ![llength $faults]}] $detail

  set faults [dict get $kind_faults macro]
  set masters [join [lmap {master count} $macro_masters {string cat "$count $master"}] {, }]
  set detail "[dict get $counts macro] register files ($masters) on [join [lsort [dict get $kind_nets macro]] {, }]"
  if {![dict get $counts macro]} {
    set detail "no register file placed in the top"
  } elseif {[llength $faults]} {
    set detail "[llength $faults] pins off their rail: [some $faults]"
  }
  verdict register_files [expr {[dict get $counts macro] > 0 && ![llength $faults]}] $detail
}

set checked_instances [tcl::mathop::+ {*}[dict values $counts]]
set summary {}
dict for {kind count} $counts {
  if {$count} {
    lappend summary "$count $kind"
  }
}
set summary [join $summary {, }]
set ok [expr {$checked_instances > 0 && ![llength $unconnected] && ![llength $misplaced] && ![llength $no_supply]}]
set detail "$summary; $pin_total supply pins, [llength $unconnected] unconnected, [llength $misplaced] on another net, [llength $no_supply] instances without a supply pin"
if {[llength $unconnected]} {
  append detail "; unconnected [some $unconnected]"
}
if {[llength $misplaced]} {
  append detail "; [some $misplaced]"
}
if {[llength $no_supply]} {
  append detail "; no supply pin [some $no_supply]"
}
verdict supply_pins $ok $detail

# switched wires
# The switched rail's special wires and pins stay inside the box that holds
# both east slices and the channel between them.
if {$level eq "vcache"} {
  set region {}
  foreach inst [$block getInsts] {
    if {![regexp $switched_slices [$inst getName]]} continue
    set box [$inst getBBox]
    if {![llength $region]} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  set inside 0
  set outside {}
  set net [$block findNet $power_of_switched]
  if {[llength $region] && $net ne "NULL"} {
    lassign $region x0 y0 x1 y1
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend boxes $box
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    foreach box $boxes {
      if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
        incr inside
      } else {
        lappend outside [format "(%.3f %.3f %.3f %.3f)" \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set ok [expr {$inside > 0 && ![llength $outside]}]
  set detail "$inside shapes inside the east slices, [llength $outside] outside"
  if {[llength $outside]} {
    append detail ": [some $outside]"
  }
  if {![llength $region]} {
    set detail "no switched slice to bound the rail"
  }
  verdict switched_wires $ok $detail
}

# slice pins in metal
# The top's special wires and vias that overlap a slice's supply pin shapes
# on the pin's layer tie that pin. Each pin must be reached by its own rail
# and by no other supply net, which the net names alone do not show.
proc shape_layers {box} {
  if {![$box isVia]} {
    return [list [[$box getTechLayer] getName]]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    error "a via of [[[$box getSWire] getNet] getName] has no definition"
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
    default { error "[$inst getName] has orientation [$inst getOrient], which the check does not place" }
  }
}

if {$level eq "vcache"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vcache_slice"} {
      lappend slices $inst
    }
  }
  set special {}
  foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend special [list $name [shape_layers $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set faults {}
  set report {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices] {
    set switched [regexp $switched_slices [$inst getName]]
    set bbox [$inst getBBox]
    set near {}
    foreach shape $special {
      lassign $shape name layers x0 y0 x1 y1
      if {$x0 < [$bbox xMax] && $x1 > [$bbox xMin] && $y0 < [$bbox yMax] && $y1 > [$bbox yMin]} {
        lappend near $shape
      }
    }
    foreach {pin type} [dict get $supply_pins_of vcache_slice] {
      set expected [expr {$type eq "GROUND" ? $ground : ($switched ? $power_of_switched : $power_of_others)}]
      set pin_boxes {}
      foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend pin_boxes [concat [list [[$box getTechLayer] getName]] [placed_box $inst $box]]
          }
        }
      }
      set touched [dict create]
      foreach shape $near {
        lassign $shape name layers x0 y0 x1 y1
        foreach pin_box $pin_boxes {
          lassign $pin_box layer px0 py0 px1 py1
          if {$layer in $layers && $x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
            dict incr touched $name
            break
          }
        }
      }
      if {![llength $pin_boxes]} {
        lappend faults "[$inst getName]/$pin has no pin shape"
        continue
      }
      if {![dict exists $touched $expected]} {
        lappend faults "[$inst getName]/$pin reached by no $expected shape"
      }
      dict for {name count} $touched {
        if {$name ne $expected} {
          lappend faults "[$inst getName]/$pin touched by $count $name shapes"
        }
      }
      set reached [expr {[dict exists $touched $expected] ? [dict get $touched $expected] : 0}]
      lappend report "[$inst getName]/$pin $reached $expected"
    }
  }
  set detail "shapes on the pins: [join $report {, }]"
  if {[llength $faults]} {
    set detail [some $faults 6]
  } elseif {[llength $slices] != 4} {
    set detail "[llength $slices] slices, not 4"
  }
  verdict slice_ties [expr {[llength $slices] == 4 && ![llength $faults]}] $detail
}

# signal routing
# A net with two or more pins must have wires. A placed database is not
# judged here, and its line says so.
set routed 0
set unrouted {}
set single 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    incr single
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$wire count] > 0} {
    incr routed
  } else {
    lappend unrouted [$net getName]
  }
}
if {$state eq "routed"} {
  set ok [expr {$routed > 0 && ![llength $unrouted]}]
  set detail "$routed nets of two or more pins routed, [llength $unrouted] unrouted, $single with fewer pins"
  if {[llength $unrouted]} {
    append detail ": [some $unrouted]"
  }
  verdict routing $ok $detail
} else {
  puts "NOTE routing: not judged on a placed database ($routed nets with wires, [llength $unrouted] without)"
}

} message]} {
  puts "FAIL setup: $message"
  exit 1
}

puts "$passed passed, $failed failed"
