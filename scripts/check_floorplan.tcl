source [file dirname [info script]]/../flow/common/platform.tcl

foreach name {CHECK_LEVEL CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set extra_lefs [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}]
set settings_root [file normalize [file dirname [info script]]/..]
if {$level ni {vcache_slice vcache}} {
  puts "FAIL setup: CHECK_LEVEL is $level, not vcache_slice or vcache"
  exit 1
}
foreach file [concat [list $def_file] $extra_lefs] {
  if {![file readable $file]} {
    puts "FAIL setup: $file cannot be read"
    exit 1
  }
}

# targets
set utilization_max 62.0
set slvt_share_max 32.0
set keepout_min 1.0
set row_margin_min 15.0
set pin_channel_min 2.0
set channel_max 12.0
set aspect_target 2.0
set aspect_tolerance 0.01
set chain_length_max 1000
set slice_chains 16
set top_chains 24
set top_layer_of {vcache_slice M6 vcache M7}
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}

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

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc some {items {count 4}} {
  set shown [lrange $items 0 [expr {$count - 1}]]
  set rest [expr {[llength $items] - [llength $shown]}]
  return [expr {$rest > 0 ? "[join $shown {, }] and $rest more" : [join $shown {, }]}]
}

# A Tcl error ends the check as a failure, since the tool itself would exit 0.
if {[catch {

# read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
foreach lef $extra_lefs {
  read_lef $lef
}
if {[catch {read_def $def_file} message]} {
  puts "FAIL setup: $def_file: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core [$block getCoreArea]

# cells by kind
set macros {}
set logic_cells {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    lappend taps $inst
  } elseif {$type eq "CORE" && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend logic_cells $inst
  }
}
if {![llength $logic_cells]} {
  puts "FAIL setup: $def_file holds no standard cells"
  exit 1
}

proc pin_side {bterm} {
  global die
  set sides {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
    }
  }
  return [list [lsort -unique $sides] [lsort -unique $layers]]
}

proc pin_centre {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The edge of a macro that holds its signal pins, from where the pins lie on the placed instance.
proc macro_pin_edge {inst} {
  set box [$inst getBBox]
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set x_sum [expr {$x_sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return none
  }
  set x [expr {$x_sum / $count}]
  set y [expr {$y_sum / $count}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  return $nearest
}

# routing layer number of a layer name such as M6
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

# utilization
set cell_area 0.0
foreach inst [concat $logic_cells $taps $macros] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "vcache_slice"} {
  verdict utilization [expr {$utilization <= $utilization_max}] \
    [format "%.1f%% of the core, macros included (at most %.0f%%)" $utilization $utilization_max]
}

# threshold flavours
set slvt 0
foreach inst $logic_cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / [llength $logic_cells]}]
verdict slvt [expr {$slvt_share <= $slvt_share_max}] \
  [format "%d of %d cells, %.1f%% (at most %.0f%%)" $slvt [llength $logic_cells] $slvt_share $slvt_share_max]

# keep-outs around macros and blocks
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set margin [expr {round($keepout_min * $dbu)}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach inst $logic_cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
verdict keepout [expr {![llength $intruders]}] [expr {[llength $intruders] ? \
  "cells within $keepout_min um of a macro: [some $intruders 3]" : \
  "no cell within $keepout_min um of any of [llength $macros] macros"}]

# signal layers in the flow's setting and in the layout
set top_layer [dict get $top_layer_of $level]
set setting_file [expr {$level eq "vcache_slice" ? "$settings_root/Makefile" : "$settings_root/flow/top/top.mk"}]
set settings {}
if {[file readable $setting_file]} {
  set handle [open $setting_file]
  set settings [regexp -all -inline {FLOW_TOP_LAYER=(\S+)} [read $handle]]
  close $handle
}
set set_layers [lsort -unique [lmap {whole layer} $settings { set layer }]]
verdict layer_setting [expr {$set_layers eq [list $top_layer]}] \
  "FLOW_TOP_LAYER in $setting_file is [expr {[llength $set_layers] ? [join $set_layers {, }] : {not set}}] (wanted $top_layer)"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lassign [pin_side $bterm] sides layers
  foreach layer $layers {
    if {[layer_number $layer] > [layer_number $top_layer]} {
      lappend high_pins "[$bterm getName] on $layer"
    }
  }
}
set high_wires {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  incr routed
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      if {[layer_number $layer] > [layer_number $top_layer]} {
        lappend high_wires "[$net getName] on $layer"
        break
      }
    }
  }
}
verdict signal_layers [expr {![llength $high_pins] && ![llength $high_wires]}] [expr {[llength $high_pins] + [llength $high_wires] ? \
  "above $top_layer: [some [concat $high_pins $high_wires] 4]" : \
  "every signal pin and the wires of $routed routed nets are on $top_layer or below"}]

# pin sides and layers
proc expected_side {name} {
  global level die_height
  if {$level eq "vcache_slice"} {
    if {$name eq "scan_en"} {
      return {west east}
    }
    if {[string match eng_* $name] || [string match scan_* $name]} {
      return west
    }
    return east
  }
  if {[regexp {^(tri|ret|attr)_} $name]} {
    return north
  }
  if {[regexp {^eng([0-3])_} $name -> engine]} {
    return [expr {$engine < 2 ? "west" : "east"}]
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> way bit] && $bit < 64} {
    return [expr {$bit / 16 < 2 ? "west" : "east"}]
  }
  return south
}

# The half of the die that a pin must lie in, since engine and slice scan pins sit beside their own slice.
proc expected_half {name} {
  global level
  if {$level ne "vcache"} {
    return any
  }
  set slice -1
  regexp {^eng([0-3])_} $name -> slice
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> way bit] && $bit < 64} {
    set slice [expr {$bit / 16}]
  }
  if {$slice < 0} {
    return any
  }
  return [expr {$slice % 2 == 0 ? "north" : "south"}]
}

set misplaced {}
set wrong_layers {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr pins
  lassign [pin_side $bterm] sides layers
  set wanted [expected_side $name]
  foreach layer $layers {
    if {$layer ni [dict get $edge_layers [lindex [expr {[llength $sides] == 1 ? $sides : $wanted}] 0]]} {
      lappend wrong_layers "$name on $layer"
    }
  }
  if {[llength $sides] != 1 || [lindex $sides 0] ni $wanted} {
    lappend misplaced "$name on [expr {[llength $sides] ? [join $sides /] : {no edge}}], not [join $wanted { or }]"
    continue
  }
  set half [expected_half $name]
  lassign [pin_centre $bterm] x y
  if {$half eq "north" && $y < $die_height / 2 || $half eq "south" && $y > $die_height / 2} {
    lappend misplaced "$name in the [expr {$half eq {north} ? {south} : {north}}] half"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] of $pins pins: [some $misplaced 4]" : "$pins signal pins on their edges"}]
verdict pin_layers [expr {![llength $wrong_layers]}] \
  [expr {[llength $wrong_layers] ? "[llength $wrong_layers] pins: [some $wrong_layers 4]" : "M4 or M6 on the west and east edges, M5 or M7 on the north and south"}]

set clock [$block findBTerm clk]
if {$clock eq "NULL"} {
  verdict clock_pin 0 "the layout has no clk pin"
} else {
  lassign [pin_centre $clock] x y
  set sides [lindex [pin_side $clock] 0]
  if {$level eq "vcache_slice"} {
    set off [expr {abs($y - $die_height / 2)}]
    verdict clock_pin [expr {$sides eq "east" && $off <= 2.0}] \
      [format "clk on the %s edge, %.1f um from its middle (the east edge, at most 2)" [join $sides /] $off]
  } else {
    set off [expr {abs($x - $die_width / 2)}]
    verdict clock_pin [expr {$sides eq "south" && $off <= 10.0}] \
      [format "clk on the %s edge, %.1f um from its centre (the south edge, at most 10)" [join $sides /] $off]
  }
}

# slice macro row
proc check_slice_macros {} {
  global macros core row_margin_min pin_channel_min die_width
  set row {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
      lappend row [list [[$macro getBBox] xMin] $macro]
    }
  }
  set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
  if {[llength $row] != 11} {
    verdict macro_row 0 "[llength $row] fakeram_256x128 macros, not 11"
    return
  }

  set problems {}
  set groups {}
  foreach macro $row {
    set name [$macro getName]
    set group [expr {[string match *position* $name] ? "position" : "attribute"}]
    lappend groups $group
    if {[[$macro getBBox] yMin] != [$core yMin]} {
      lappend problems "$name is not on the south edge"
    }
    if {[$macro getOrient] ni {R0 MY}} {
      lappend problems "$name is [$macro getOrient], not R0 or MY"
    }
  }
  if {$groups ne [concat [lrepeat 3 position] [lrepeat 8 attribute]]} {
    lappend problems "the three position copies are not at the outer (west) end"
  }
  set first [um [[[lindex $row 0] getBBox] xMin]]
  set last [expr {$die_width - [um [[[lindex $row end] getBBox] xMax]]}]
  if {$first < $row_margin_min || $last < $row_margin_min} {
    lappend problems [format "the row ends %.1f and %.1f um from the edges (at least %.0f)" $first $last $row_margin_min]
  }

  # each pin edge faces a channel, and no channel mixes position and attribute pins
  set edges [lmap macro $row { macro_pin_edge $macro }]
  for {set i 0} {$i < [llength $row]} {incr i} {
    set edge [lindex $edges $i]
    set name [[lindex $row $i] getName]
    if {$edge ni {west east}} {
      lappend problems "$name has its pins on its $edge edge"
      continue
    }
    set neighbour [expr {$edge eq "west" ? $i - 1 : $i + 1}]
    if {$neighbour < 0 || $neighbour >= [llength $row]} continue
    set left [lindex $row [expr {min($i, $neighbour)}]]
    set right [lindex $row [expr {max($i, $neighbour)}]]
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$gap < $pin_channel_min} {
      lappend problems [format "%s faces %s across %.2f um" $name [[lindex $row $neighbour] getName] $gap]
    } elseif {[lindex $groups $i] ne [lindex $groups $neighbour] && [lindex $edges $neighbour] eq [expr {$edge eq "west" ? "east" : "west"}]} {
      lappend problems "$name shares a pin channel with [[lindex $row $neighbour] getName]"
    }
  }
  verdict macro_row [expr {![llength $problems]}] [expr {[llength $problems] ? [some $problems 3] : \
    [format "11 macros on the south edge in R0 and MY, position copies at the outer end, %.1f and %.1f um from the edges" $first $last]}]
}

# top: slices, spine and channels
proc check_top_floorplan {} {
  global block die_width die_height aspect_target aspect_tolerance channel_max settings_root macros
  set aspect [expr {$die_width / $die_height}]
  verdict aspect [expr {abs($aspect - $aspect_target) <= $aspect_target * $aspect_tolerance}] \
    [format "die %.1f x %.1f um, %.3f:1 (2:1 within 1%%)" $die_width $die_height $aspect]

  set wanted {u_slice0 {west north R0} u_slice1 {west south R0} u_slice2 {east north MY} u_slice3 {east south MY}}
  set problems {}
  set boxes {}
  dict for {name place} $wanted {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    lassign $place side half orientation
    set box [$inst getBBox]
    dict set boxes $name $box
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {($side eq "west") != ($x < $die_width / 2) || ($half eq "north") != ($y > $die_height / 2)} {
      lappend problems "$name is not in the $half-$side quarter"
    }
    if {[$inst getOrient] ne $orientation} {
      lappend problems "$name is [$inst getOrient], not $orientation"
    }
  }
  verdict slices [expr {![llength $problems]}] [expr {[llength $problems] ? [some $problems 4] : \
    "u_slice0 and u_slice1 west in R0, u_slice2 and u_slice3 east in MY"}]
  if {[dict size $boxes] != 4} {
    verdict channels 0 "not every slice is placed"
    return
  }

  set gaps {}
  foreach {north south} {u_slice0 u_slice1 u_slice2 u_slice3} {
    lappend gaps [um [expr {[[dict get $boxes $north] yMin] - [[dict get $boxes $south] yMax]}]]
  }
  set setting {}
  set settings_file $settings_root/flow/top/settings/floorplan.tcl
  if {[file readable $settings_file]} {
    set handle [open $settings_file]
    regexp -line {^set\s+slice_channel\s+(\S+)} [read $handle] -> setting
    close $handle
  }
  set worst [tcl::mathfunc::max {*}$gaps]
  set least [tcl::mathfunc::min {*}$gaps]
  verdict channels [expr {$least >= 0 && $worst <= $channel_max && $setting ne "" && $setting <= $channel_max}] \
    [format "north-south channels of %s um, slice_channel set to %s (at most %.0f)" [join [lmap gap $gaps { format %.2f $gap }] " and "] \
      [expr {$setting eq "" ? "nothing" : $setting}] $channel_max]

  # every other macro stands in the spine between the slices
  set spine_west [tcl::mathfunc::max [[dict get $boxes u_slice0] xMax] [[dict get $boxes u_slice1] xMax]]
  set spine_east [tcl::mathfunc::min [[dict get $boxes u_slice2] xMin] [[dict get $boxes u_slice3] xMin]]
  set outside {}
  set count 0
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "vcache_slice"} continue
    incr count
    set box [$macro getBBox]
    if {[$box xMin] < $spine_west || [$box xMax] > $spine_east} {
      lappend outside [$macro getName]
    }
  }
  verdict spine_macros [expr {$count == 8 && ![llength $outside]}] [expr {[llength $outside] ? "outside the spine: [some $outside 3]" : \
    [format "%d register files in the spine, %.1f um wide" $count [um [expr {$spine_east - $spine_west}]]]}]
}

if {$level eq "vcache_slice"} {
  check_slice_macros
} else {
  check_top_floorplan
}

# scan chains
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# plain buffers, clock buffers and the delay cells that hold repair inserts
proc is_noninverting_buffer {inst} {
  return [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [expr {[is_noninverting_buffer $inst] || [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]}]
}

# A two-input AND whose other input comes from the scan_en port through non-inverting buffers alone:
# the top holds its scan outputs low in functional operation with one at each chain's end.
proc is_scan_en_gate {inst chain_iterm} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $chain_iterm || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    while {1} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [expr {[$bterm getName] eq "scan_en"}]
        }
      }
      set driver ""
      foreach driving [$net getITerms] {
        if {[$driving isOutputSignal]} {
          set driver [$driving getInst]
        }
      }
      if {$driver eq "" || ![is_noninverting_buffer $driver]} {
        return 0
      }
      set net ""
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set net [$input getNet]
        }
      }
      if {$net eq ""} {
        return 0
      }
    }
  }
  return 0
}

# The scan inputs of flops and blocks that a net reaches through buffers and inverters, and through the
# scan_en gate at a chain's end.
proc scan_sinks {net} {
  set found {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $inst $pin]
        }
      } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst $pin]
      } elseif {[is_buffer $inst] || [is_scan_en_gate $inst $iterm]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] {}]
      }
    }
  }
  return $found
}

# The block pin or port that drives a net, through buffers, inverters and at most one other gate.
proc scan_source {net {gates 1}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list block "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set inputs [lmap in [$inst getITerms] { expr {[$in isInputSignal] && [$in getNet] ne "NULL" ? $in : [continue]} }]
    if {![is_buffer $inst] && [incr gates -1] < 0} {
      return [list gate [$inst getName]]
    }
    foreach in $inputs {
      set source [scan_source [$in getNet] $gates]
      if {[lindex $source 0] eq "block"} {
        return $source
      }
    }
    return [list gate [$inst getName]]
  }
  return [list none {}]
}

proc check_chains {} {
  global block level slice_chains top_chains chain_length_max
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr scan_flops
    }
  }

  set problems {}
  set on_chains 0
  set lengths {}
  set first_chain [expr {$level eq "vcache" ? 64 : 0}]
  set chains [expr {$level eq "vcache" ? $top_chains : $slice_chains}]
  for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend problems "no port scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set end ""
    while {1} {
      set sinks [scan_sinks $net]
      set flops [lsearch -all -inline -index 0 $sinks flop]
      set ports [lsearch -all -inline -index 0 $sinks port]
      set blocks [lsearch -all -inline -index 0 $sinks block]
      if {[llength $blocks]} {
        set end "a block pin, [[lindex $blocks 0 1] getName]/[lindex $blocks 0 2]"
        break
      }
      if {[llength $flops] == 1} {
        set flop [lindex $flops 0 1]
        incr length
        if {$length > $scan_flops} {
          set end "a loop"
          break
        }
        set next ""
        foreach iterm [$flop getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set next [$iterm getNet]
          }
        }
        if {$next eq ""} {
          set end "[$flop getName], whose output is open"
          break
        }
        set net $next
        continue
      }
      if {[llength $flops] > 1} {
        set end "a fork into [llength $flops] scan inputs"
        break
      }
      set names [lmap entry $ports { lindex $entry 1 }]
      set end [expr {"scan_out\[$chain\]" in $names ? "scan_out\[$chain\]" : [llength $names] ? [lindex $names 0] : "nothing"}]
      break
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain ends at $end after $length flops"
    } elseif {$level eq "vcache" && $length > $chain_length_max} {
      lappend problems "chain $chain has $length flops (at most $chain_length_max)"
    }
    incr on_chains $length
    lappend lengths $length
  }
  if {$on_chains != $scan_flops} {
    lappend problems "$on_chains of $scan_flops scan flops are on the chains"
  }

  # the chains of each slice pass only through that slice
  if {$level eq "vcache"} {
    for {set bit 0} {$bit < 64} {incr bit} {
      set slice u_slice[expr {$bit / 16}]
      set pin [expr {$bit % 16}]
      set port [$block findBTerm "scan_in\[$bit\]"]
      set sinks [expr {$port eq "NULL" ? {} : [scan_sinks [$port getNet]]}]
      if {[llength $sinks] != 1 || [lindex $sinks 0 0] ne "block" || [[lindex $sinks 0 1] getName] ne $slice || [lindex $sinks 0 2] ne "scan_in\[$pin\]"} {
        lappend problems "scan_in\[$bit\] does not reach $slice/scan_in\[$pin\] alone"
      }
      set port [$block findBTerm "scan_out\[$bit\]"]
      set source [expr {$port eq "NULL" ? {none {}} : [scan_source [$port getNet]]}]
      if {$source ne [list block "$slice/scan_out\[$pin\]"]} {
        lappend problems "scan_out\[$bit\] is driven from [lindex $source 1], not $slice/scan_out\[$pin\]"
      }
    }
  }

  # the reset synchronizer keeps plain flops, so no chain can pass through it
  set synchronizer_scan {}
  foreach inst [$block getInsts] {
    if {[string match *u_sync.stage* [$inst getName]] && [is_scan_flop $inst]} {
      lappend synchronizer_scan [$inst getName]
    }
  }
  if {[llength $synchronizer_scan]} {
    lappend problems "synchronizer flops are scan flops: [some $synchronizer_scan 2]"
  }

  set range [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" : "none"}]
  verdict scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [some $problems 4] : \
    "$chains chains from scan_in to scan_out, $range, holding all $scan_flops scan flops"}]
}
check_chains

} message]} {
  puts "FAIL crash: $message"
  incr failed
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
