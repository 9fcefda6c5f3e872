# Each chain takes a horizontal band of flops, of equal count, and runs east
# along its lower half and back west along its upper half, so that both ends
# lie at the west edge. scan_chains holds a {scan_in scan_out} pair a chain.
# With scan_enable_tree set, scan_en is then given a buffer tree of its own.
set block [ord::get_db_block]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      error "a scan output was driven by [$driver getName] ($master), not by a tie cell"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock source of a net, traced back through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set root ""
  foreach port [$net getBTerms] {
    set root [$port getName]
  }
  if {$root eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input NULL
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
    } else {
      set root [clock_root [$input getNet]]
    }
  }
  set clock_roots($name) $root
  return $root
}

# scan flops, with their domain: supply net, clock source and clock edge
set flops {}
set domains {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan flop [$inst getName] is not placed"
  }
  if {[odb::dbStringProperty_find $inst scan_exempt] ne "NULL"} {
    error "[$inst getName] is a synchronizer flop but has a scan master"
  }
  set supply [[$inst findITerm VDD] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$supply eq "NULL" || $clock eq "NULL"} {
    error "scan flop [$inst getName] has no supply or no clock"
  }
  set edge [expr {[string match SDFL* $master_name] ? "falling" : "rising"}]
  dict incr domains "[$supply getName] [clock_root $clock] $edge"
  lappend flops [concat [list $inst] [centre $inst]]
}

# Every chain must stay in one power domain and on one clock edge, and the
# bands below mix flops freely, so a second domain stops the stitch.
dict for {domain count} $domains {
  puts "scan: domain $domain: $count flops"
}
if {[dict size $domains] != 1} {
  error "scan flops span [dict size $domains] domains, and the stitch handles one"
}
set chain_count [llength $scan_chains]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "$flop_count scan flops for $chain_count chains"
}

set flops [lsort -integer -index 2 $flops]
set lengths {}
set chain_records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {([llength $band] + 1) / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]

  lassign [lindex $scan_chains $chain] in_name out_name
  set net [port_net $block $in_name]
  set order [concat $outward $homeward]
  lappend chain_records [list $in_name $out_name [llength $order] \
    [[lindex $order 0 0] getName] [[lindex $order [expr {[llength $order] / 2}] 0] getName] [[lindex $order end 0] getName]]
  foreach flop $order {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$inst getName] is stitched already"
    }
    $si connect $net
    odb::dbIntProperty_create $inst scan_chain $chain
    set net [[$inst findITerm QN] getNet]
  }

  # the RTL ties the scan outputs low; drop the tie cell and any port buffer
  set out_port [$block findBTerm $out_name]
  if {$out_port eq "NULL"} {
    error "no port $out_name"
  }
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }
  # Sign-off wants a buffer between each port and the logic on its net, and
  # the last flop's QN also drives logic, so the port gets a buffer of its own.
  set last [lindex $order end 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_buffer_${chain}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend lengths [llength $band]
}
puts "scan: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# chain list for the shift simulation: ports, length, first, middle and last flop
file mkdir $out/reports
set record [open $out/reports/scan_chains.tsv w]
puts $record "scan_in\tscan_out\tflops\tfirst\tmiddle\tlast"
foreach chain_record $chain_records {
  puts $record [join $chain_record \t]
}
close $record

# scan enable tree
# Leaves drive up to 32 scan enables each and every level above drives up to
# 16 buffers, with a root buffer beside the port. The buffers are set
# dont_touch, because timing repair would otherwise rebuild the tree as a
# chain toward the few clock gates whose enables are late in the flow.
# Cuts the loads in two along the longer side of their box, at the share
# that gives both sides whole groups, until every group holds size or fewer.
proc split_by_location {sinks size} {
  set count [llength $sinks]
  if {$count <= $size} {
    return [list $sinks]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set cut [expr {round($count * double($groups / 2) / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_location [lrange $sorted $cut end] $size]]
}

proc add_tree_buffer {block master name location sinks} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# loads of scan_en behind the buffers and inverters that placement put in
proc enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      lappend ::enable_repeaters $inst
      set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
      lappend loads {*}[enable_loads [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]]
    } elseif {$inverted} {
      lappend ::inverted_loads $iterm
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

if {[info exists scan_enable_tree] && $scan_enable_tree} {
  set enable_net [[$block findBTerm scan_en] getNet]
  set enable_repeaters {}
  set inverted_loads {}
  set loads [enable_loads $enable_net 0]
  foreach iterm [concat $loads $inverted_loads] {
    $iterm disconnect
  }
  foreach inst $enable_repeaters {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "scan: [llength $enable_repeaters] repeaters taken off scan_en, [llength $loads] loads"

  set sinks {}
  foreach iterm $loads {
    $iterm connect $enable_net
    lappend sinks [concat [list $iterm] [centre [$iterm getInst]]]
  }
  set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set level 0
  set buffers 0
  while {[llength $sinks] > 16 || $level == 0} {
    set size [expr {$level == 0 ? 32 : 16}]
    set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
    set next {}
    set index 0
    foreach group [split_by_location $sinks $size] {
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      set buffer [add_tree_buffer $block $master scan_en_buffer_${level}_$index [list $x $y] $group]
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    puts "scan: scan_en tree level $level: $index buffers"
    set sinks $next
    incr level
  }

  # The root stands beside the port, which sits on the die edge.
  set port_box [[$block findBTerm scan_en] getBBox]
  set die [$block getDieArea]
  set root_x [expr {min(max([$port_box xMin], [$die xMin] + 2000), [$die xMax] - 4000)}]
  set root_y [expr {min(max([$port_box yMin], [$die yMin] + 2000), [$die yMax] - 2000)}]
  add_tree_buffer $block $trunk_master scan_en_buffer_root [list $root_x $root_y] $sinks
  [[$block findInst scan_en_buffer_root] findITerm A] connect $enable_net
  incr buffers
  # loads that repair had fed the complement share one inverter at the root
  if {[llength $inverted_loads]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_L] scan_en_buffer_inverted]
    set inverted_net [odb::dbNet_create $block scan_en_buffer_inverted_net]
    [$inverter findITerm A] connect [[[$block findInst scan_en_buffer_root] findITerm Y] getNet]
    [$inverter findITerm Y] connect $inverted_net
    foreach iterm $inverted_loads {
      $iterm connect $inverted_net
    }
    $inverter setLocation $root_x $root_y
    $inverter setPlacementStatus PLACED
    puts "scan: [llength $inverted_loads] loads take scan_en inverted"
  }
  foreach inst [$block getInsts] {
    if {[string match scan_en_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  puts "scan: scan_en tree of $buffers buffers in [expr {$level + 1}] levels"
}
