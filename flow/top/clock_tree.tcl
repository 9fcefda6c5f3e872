# The top's clock tree is laid out by hand down to one tap in each tile of the spine, and the tree builder
# builds only below the taps. Left to the builder, the registers sat about 510 ps down a tree 15 to 18
# levels deep that shared little between neighbours (run t22).
#
#   clk port -> root -> trunk north to the spine's centre -> centre
#   centre -> a node for each half -> a branch buffer beside each slice's clock pin
#   centre -> top delay stages -> half -> quarter -> sub-quarter -> one tap a tile
#   tap -> builder's tree -> the tile's registers and clock gates -> builder's tree -> gated registers
#
# Every clock gate is cloned into small clusters of its registers, so that the gated trees stay shallow
# and inside a tile. The top delay stages are shared by every register of the top and by no slice.

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tree_master [[ord::get_db] findMaster $clock_tree_buffer]

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre_of [[$iterm getInst] getBBox]]
  }
  return [list $x $y]
}

proc mean_location {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
}

proc tree_buffer {name location input} {
  global block tree_master
  set inst [odb::dbInst_create $block $tree_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

# spine and tiles
set spine_x0 [$core xMin]
set spine_x1 [$core xMax]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vcache_slice"} continue
  lappend slices $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_x0 [expr {max($spine_x0, [$box xMax])}]
  } else {
    set spine_x1 [expr {min($spine_x1, [$box xMin])}]
  }
}
set tile_w [expr {double($spine_x1 - $spine_x0) / $clock_tile_columns}]
set tile_h [expr {double([$core yMax] - [$core yMin]) / $clock_tile_rows}]

proc tile_of {location} {
  global spine_x0 core tile_w tile_h clock_tile_columns clock_tile_rows
  lassign $location x y
  set column [expr {int(floor(($x - $spine_x0) / $tile_w))}]
  set row [expr {int(floor(($y - [$core yMin]) / $tile_h))}]
  set column [expr {min(max($column, 0), $clock_tile_columns - 1)}]
  set row [expr {min(max($row, 0), $clock_tile_rows - 1)}]
  return "${column}_$row"
}

# sinks of the clock port's net
set clock_port [$block findBTerm $clock_port_name]
set clock_net [$clock_port getNet]
set gates {}
set registers {}
set slice_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "vcache_slice"} {
    lappend slice_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates [$iterm getInst]
  } elseif {[regexp {^S?DF} [$master getName]]} {
    lappend registers $iterm
  } else {
    puts "Error: [[$iterm getInst] getName] ([$master getName]) on the clock port's net is no register, clock gate or slice"
    exit 1
  }
}
puts [format "clock tree: %d slices, %d clock gates, %d registers on the clock port's net" \
  [llength $slice_pins] [llength $gates] [llength $registers]]
if {[llength $slice_pins] != 4 || [llength $gates] == 0} {
  puts "Error: expected four slices and the clock gates on the clock port's net"
  exit 1
}

# clock gates cloned into clusters
# Each clock gate is cloned into clusters of at most clock_gate_max_sinks of its registers, split
# within a tile along the longer side of their box, so that a gate drives its registers with at most one
# level of the builder's tree and is clocked close to them. The gate's enable then loses only that
# level, where a gate behind three levels was clocked 150 ps ahead of its registers.
proc split_cluster {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex [iterm_location $sink] 0}]
  set ys [lmap sink $sinks {lindex [iterm_location $sink] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -integer -index 0 [lmap sink $sinks {list [lindex [iterm_location $sink] $axis] $sink}]]
  set half [expr {[llength $order] / 2}]
  return [concat [split_cluster [lmap item [lrange $order 0 $half-1] {lindex $item 1}] $limit] \
    [split_cluster [lmap item [lrange $order $half end] {lindex $item 1}] $limit]]
}
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set tile_sinks [dict create]
set gated_nets {}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict lappend groups [tile_of [iterm_location $iterm]] $iterm
  }
  set order [lsort -integer -decreasing -index 1 [lmap {tile sinks} $groups {list $tile [llength $sinks]}]]
  set home [lindex $order 0 0]
  foreach entry [lrange $order 1 end] {
    lassign $entry tile count
    if {$count < $clock_gate_min_sinks} {
      dict set groups $home [concat [dict get $groups $home] [dict get $groups $tile]]
      dict unset groups $tile
    }
  }
  set first 1
  dict for {tile sinks} $groups {
    set cluster 0
    foreach members [split_cluster $sinks $clock_gate_max_sinks] {
      set location [mean_location [lmap sink $members {iterm_location $sink}]]
      if {$first} {
        set inst $gate
        set net $gated_net
        set first 0
      } else {
        set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_tile_${tile}_$cluster"]
        foreach iterm [$gate getITerms] {
          set name [[$iterm getMTerm] getName]
          if {$name ni {CLK GCLK} && [$iterm getNet] ne "NULL"} {
            [$inst findITerm $name] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_tile_${tile}_$cluster"]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach sink $members {
          $sink disconnect
          $sink connect $net
        }
        incr clones
      }
      $inst swapMaster $gate_master
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      dict lappend tile_sinks [tile_of $location] [$inst findITerm CLK]
      lappend gated_nets $net
      incr cluster
    }
  }
}
# attribute port registers
# The attribute port's inputs have 250 ps of the period, counted from the reference register's clock at
# SS, and hold from the same clock at FF, with the 5% derates on about 460 ps of latency at SS and 310 ps
# at FF in between, and no common path credited. Spread over the tiles' taps, the registers that these
# inputs reach were clocked from 22 ps before the reference register to 11 ps after it (run t47), so that
# hold repair padded the shared stem of an input for its late registers at the setup cost of its early
# ones. They hang on one tap of their own instead. The tap hangs on the net after the top's delay
# stages, beside the halves, and its pads (below) are LVT: at SS they bring its registers to the mean of
# the top's registers, and since LVT buffers slow down more from FF to SS than the SLVT tree does, the
# registers come about 20 ps earlier against the mean at FF than at SS. That is hold margin on the inputs
# that costs their setup nothing.
set attr_port_clocks {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" attr_*] -endpoints_only] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || ![regexp {^S?DF} [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm ne "NULL" && $clock_iterm in $registers && $clock_iterm ni $attr_port_clocks} {
    lappend attr_port_clocks $clock_iterm
  }
}
if {[llength $attr_port_clocks] < $attr_port_registers_min} {
  puts "Error: [llength $attr_port_clocks] ungated registers behind the attribute inputs, expected at least $attr_port_registers_min"
  exit 1
}
foreach iterm $registers {
  if {$iterm in $attr_port_clocks} continue
  dict lappend tile_sinks [tile_of [iterm_location $iterm]] $iterm
}
puts "clock tree: $clones clock gate copies, [llength $gated_nets] gated nets in [dict size $tile_sinks] tiles"

# root and trunk
# The root stands by the clock pin, and the trunk runs north along the spine's middle, between the
# fetch-ahead buffer's two columns, to the die's centre.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set spine_xc [expr {($spine_x0 + $spine_x1) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set net [tree_buffer clock_root [list [lindex [centre_of $port_box] 0] [expr {[$core yMin] + $dbu}]] $clock_net]
set step [expr {round($clock_trunk_step * $dbu)}]
set trunk 0
for {set y [expr {[$core yMin] + $step}]} {$y < $centre_y - $step / 2} {incr y $step} {
  set net [tree_buffer clock_trunk_$trunk [list $spine_xc $y] $net]
  incr trunk
}
set centre_net [tree_buffer clock_centre [list $spine_xc $centre_y] $net]

set top_net $centre_net

# H-tree over the tiles
# The centre feeds the north and south halves, each half its west and east quarters, each quarter its
# two sub-quarters and each sub-quarter its tiles.
proc span_centre {first last size origin} {
  return [expr {round($origin + ($first + $last + 1) / 2.0 * $size)}]
}
set rows_half [expr {$clock_tile_rows / 2}]
set rows_sub [expr {$clock_tile_rows / 4}]
set columns_side [expr {$clock_tile_columns / 2}]
set tile_nets [dict create]
set half_ys [dict create]
foreach half {south north} r0 [list 0 $rows_half] {
  set r1 [expr {$r0 + $rows_half - 1}]
  set half_y [span_centre $r0 $r1 $tile_h [$core yMin]]
  dict set half_ys $half $half_y
  set half_net [tree_buffer clock_half_$half [list $spine_xc $half_y] $top_net]
  foreach side {west east} c0 [list 0 $columns_side] {
    set c1 [expr {$c0 + $columns_side - 1}]
    set side_x [span_centre $c0 $c1 $tile_w $spine_x0]
    set quarter_net [tree_buffer clock_quarter_${side}_$half [list $side_x $half_y] $half_net]
    foreach sub {south north} s0 [list $r0 [expr {$r0 + $rows_sub}]] {
      set s1 [expr {$s0 + $rows_sub - 1}]
      set sub_net [tree_buffer clock_sub_${side}_${half}_$sub \
        [list $side_x [span_centre $s0 $s1 $tile_h [$core yMin]]] $quarter_net]
      for {set column $c0} {$column <= $c1} {incr column} {
        for {set row $s0} {$row <= $s1} {incr row} {
          dict set tile_nets ${column}_$row $sub_net
        }
      }
    }
  }
}

# slices
# The slices hang on the centre's net ahead of the top's delay stages: a node for each half, and a branch
# buffer for each slice 2 um inside the spine from its clock pin.
foreach half {south north} {
  set slice_nets($half) [tree_buffer clock_slices_$half [list $spine_xc [dict get $half_ys $half]] $centre_net]
}
foreach iterm $slice_pins {
  set name [[$iterm getInst] getName]
  lassign [iterm_location $iterm] x y
  set half [expr {$y < $centre_y ? "south" : "north"}]
  set inside [expr {$x < $spine_xc ? $x + 2 * $dbu : $x - 2 * $dbu}]
  $iterm connect [tree_buffer clock_branch_$name [list $inside $y] $slice_nets($half)]
}

# taps
set tap_nets {}
dict for {tile sinks} $tile_sinks {
  set location [mean_location [lmap sink $sinks {iterm_location $sink}]]
  set tap_net [tree_buffer clock_tap_$tile $location [dict get $tile_nets $tile]]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $tap_net
  }
  lappend tap_nets $tap_net
}
set attr_port_location [mean_location [lmap sink $attr_port_clocks {iterm_location $sink}]]
set attr_port_tap [tree_buffer clock_tap_attr_port $attr_port_location $top_net]
foreach sink $attr_port_clocks {
  $sink disconnect
  $sink connect $attr_port_tap
}
lappend tap_nets $attr_port_tap
puts "clock tree: [llength $attr_port_clocks] attribute port registers on their own tap"
detailed_placement
puts "clock tree: [llength $tap_nets] taps, $trunk trunk stages"

# the builder's trees below the taps and the clock gates
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_sink_slew $clock_max_sink_slew -clk_nets [lmap net [concat $tap_nets $gated_nets] {$net getName}]
set_propagated_clock [all_clocks]

# Repair keeps the clock gates as they are, since the netlists' simulation models cover this master only.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master} {
    $inst setDoNotTouch 1
  }
}

# balance
# The slices' registers lie about their tree's insertion delay below their clock pins, and the engine
# ports' budgets count from the top's mean register arrival, so the top's registers are brought to just
# before the slices' registers by delay stages that every register of the top shares and no slice does.
# The lead is hold margin on the thousands of short paths from a slice's output registers into the
# boundary registers, which have setup to spare; at 20 ps the engine ports, which reach the slices'
# registers through a port buffer alone, missed hold at FF by 2.6 ps in flat timing (run t25). Leaf nets
# whose registers still arrive early then get a delay buffer of their own; those are the registers on
# no clock gate, which the gated ones trail by the gate and its tree.
proc leaf_arrivals {} {
  global block
  set clock_leaves [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "Error: no clock net found for [get_full_name $pin]"
      exit 1
    }
    dict lappend clock_leaves [[$iterm getNet] getName] $arrival
  }
  return $clock_leaves
}
proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc attr_port_leaves {} {
  global attr_port_clocks
  return [lsort -unique [lmap iterm $attr_port_clocks {[$iterm getNet] getName}]]
}
proc attr_port_mean {} {
  global attr_port_clocks
  return [average [lmap iterm $attr_port_clocks {get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise}]]
}
proc slice_pin_mean {} {
  global slice_pins
  return [average [lmap iterm $slice_pins {get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise}]]
}

set top_stages 0
while 1 {
  estimate_parasitics -placement
  set clock_leaves [leaf_arrivals]
  set top_mean [average [concat {*}[dict values $clock_leaves]]]
  set target [expr {[slice_pin_mean] + $slice_clock_insertion - $clock_slice_lead}]
  puts [format "clock tree: top registers at %.1f ps, aim %.1f ps, %.1f ps before the slices' registers" \
    $top_mean $target $clock_slice_lead]
  if {$top_mean > $target - $clock_balance_tolerance || $top_stages >= $clock_top_stages_max} break
  set delay_net [tree_buffer clock_delay_$top_stages [list $spine_xc [expr {$centre_y + ($top_stages + 1) * 2 * $dbu}]] $top_net]
  foreach stage {clock_half_south clock_half_north clock_tap_attr_port} {
    set input [[$block findInst $stage] findITerm A]
    $input disconnect
    $input connect $delay_net
  }
  set top_net $delay_net
  incr top_stages
}

# Registers behind clock gates trail the others by the gate and its tree, so the leaves are padded up to
# the median register rather than down to the slices'. A pad takes only a leaf's registers, never a clock
# gate that shares the net.
set arrivals [lsort -real [concat {*}[dict values $clock_leaves]]]
set pad_target [expr {max($target, [lindex $arrivals [expr {[llength $arrivals] / 2}]])}]
puts [format "clock tree: leaves padded to %.1f ps, registers from %.1f to %.1f ps (5%% to 95%%)" $pad_target \
  [lindex $arrivals [expr {[llength $arrivals] / 20}]] [lindex $arrivals [expr {[llength $arrivals] * 19 / 20}]]]
set padded 0
for {set pass 0} {$pass < $clock_pad_passes} {incr pass} {
  set count 0
  dict for {name arrivals} $clock_leaves {
    if {$name in [attr_port_leaves]} continue
    set deficit [expr {$pad_target - [average $arrivals]}]
    if {$deficit < $clock_balance_tolerance} continue
    set net [$block findNet $name]
    set sinks [lmap iterm [$net getITerms] {expr {[regexp {^S?DF} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
    set location [mean_location [lmap sink $sinks {iterm_location $sink}]]
    set stages [expr {min($clock_pad_chain, max(1, int(round($deficit / $clock_pad_delay))))}]
    set input $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pad_master] clock_pad_$padded]
      set pad_net [odb::dbNet_create $block clock_pad_${padded}_net]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect $input
      [$pad findITerm Y] connect $pad_net
      $pad setLocation {*}$location
      $pad setPlacementStatus PLACED
      set input $pad_net
      incr padded
    }
    foreach sink $sinks {
      $sink disconnect
      $sink connect $input
    }
    incr count
  }
  if {$count == 0} break
  detailed_placement
  estimate_parasitics -placement
  set clock_leaves [leaf_arrivals]
}
set arrivals [lsort -real [concat {*}[dict values $clock_leaves]]]
puts [format "clock tree: %d top delay stages, %d leaf pads, registers at %.1f ps mean, %.1f to %.1f ps (5%% to 95%%)" \
  $top_stages $padded [average $arrivals] [lindex $arrivals [expr {[llength $arrivals] / 20}]] \
  [lindex $arrivals [expr {[llength $arrivals] * 19 / 20}]]]

# The attribute port's tap takes LVT pad buffers at its input, one at a time, each halfway between the
# buffer that drives the tap and the tap, until its registers' mean lies within half a pad of the aim.
set attr_port_target [expr {[average $arrivals] - $attr_port_clock_lead}]
set attr_port_pads 0
set tap [$block findInst clock_tap_attr_port]
set tap_input [$tap findITerm A]
set pad_master [[ord::get_db] findMaster $attr_port_pad_master]
if {$pad_master eq "NULL"} {
  puts "Error: no master $attr_port_pad_master for the attribute port's pads"
  exit 1
}
while 1 {
  set attr_port_arrival [attr_port_mean]
  puts [format "clock tree: attribute port registers at %.1f ps, aim %.1f ps" $attr_port_arrival $attr_port_target]
  if {$attr_port_target - $attr_port_arrival < $attr_port_pad_delay / 2 || $attr_port_pads >= $attr_port_pads_max} break
  set driver [[[$tap_input getNet] getFirstOutput] getInst]
  lassign [centre_of [$driver getBBox]] x0 y0
  lassign [centre_of [$tap getBBox]] x1 y1
  set pad [odb::dbInst_create $block $pad_master clock_attr_port_pad_$attr_port_pads]
  set pad_net [odb::dbNet_create $block clock_attr_port_pad_${attr_port_pads}_net]
  $pad_net setSigType CLOCK
  [$pad findITerm A] connect [$tap_input getNet]
  [$pad findITerm Y] connect $pad_net
  $tap_input disconnect
  $tap_input connect $pad_net
  $pad setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $pad setPlacementStatus PLACED
  incr attr_port_pads
  detailed_placement
  estimate_parasitics -placement
}
set attr_port_arrivals [lsort -real [lmap iterm $attr_port_clocks {get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise}]]
puts [format "clock tree: %d attribute port pads, its registers from %.1f to %.1f ps, mean %.1f ps against the top's %.1f ps" \
  $attr_port_pads [lindex $attr_port_arrivals 0] [lindex $attr_port_arrivals end] $attr_port_arrival [average $arrivals]]
if {abs($attr_port_arrival - $attr_port_target) > $attr_port_pad_delay} {
  puts "Error: the attribute port's registers lie [format %.1f [expr {$attr_port_arrival - $attr_port_target}]] ps from their aim"
  exit 1
}
