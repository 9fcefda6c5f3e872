# Once the clock tree stands, each chain keeps its flops and ports but is
# stitched again leaf by leaf: the flops on one leaf of the tree follow each
# other, and the leaves follow the chain's path east along the lower half of
# its band and back west along the upper half. A shift between flops of one
# leaf has no skew to cover, so hold repair pads only the steps between
# leaves. Each scan output keeps a buffer of its own, as the stitch left it.
# scan_chains holds the {scan_in scan_out} pair of each chain.
set block [ord::get_db_block]

proc remove_dead_repeaters {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
    lappend inputs [[$inst findITerm A] getNet]
  }
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_repeaters $input
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops of each chain, grouped by the clock net at their pin
array set leaves {}
set flop_count 0
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  if {$chain eq "NULL"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  dict lappend leaves([$chain getValue]) [$clock getName] [concat [list $inst] [centre $inst]]
  incr flop_count
}
if {[array size leaves] != [llength $scan_chains]} {
  error "[array size leaves] stitched chains found for [llength $scan_chains] chain ports"
}

set steps 0
set chain_records {}
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
  lassign [lindex $scan_chains $chain] in_name out_name

  # leaves in the order of the chain's path, by their centres
  set groups {}
  set ys {}
  dict for {clock flops} $leaves($chain) {
    set x 0.0
    set y 0.0
    foreach flop $flops {
      set x [expr {$x + [lindex $flop 1] / double([llength $flops])}]
      set y [expr {$y + [lindex $flop 2] / double([llength $flops])}]
    }
    lappend groups [list $clock $x $y $flops]
    lappend ys $y
  }
  set middle [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
  set outward {}
  set homeward {}
  foreach group $groups {
    if {[lindex $group 2] < $middle} {
      lappend outward $group
    } else {
      lappend homeward $group
    }
  }
  set order {}
  foreach group [lsort -real -index 1 $outward] {
    lappend order {*}[lsort -integer -index 1 [lindex $group 3]]
  }
  foreach group [lsort -real -decreasing -index 1 $homeward] {
    lappend order {*}[lsort -integer -decreasing -index 1 [lindex $group 3]]
  }

  # take the old stitch apart, with any repeaters that fed scan inputs alone
  set old_nets {}
  foreach flop $order {
    set si [[lindex $flop 0] findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set out_port [$block findBTerm $out_name]
  lappend old_nets [$out_port getNet]
  $out_port disconnect
  foreach net $old_nets {
    remove_dead_repeaters $net
  }

  set net [[$block findBTerm $in_name] getNet]
  set previous ""
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set clock [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $clock ne $previous} {
      incr steps
    }
    set previous $clock
    set net [[$inst findITerm QN] getNet]
  }
  set last [lindex $order end 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_buffer_${chain}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend chain_records [list $in_name $out_name [llength $order] [[lindex $order 0 0] getName] \
    [[lindex $order [expr {[llength $order] / 2}] 0] getName] [[lindex $order end 0] getName]]
}
puts "scan: $flop_count flops stitched again by clock leaf, $steps steps between leaves"

set record [open $out/reports/scan_chains.tsv w]
puts $record "scan_in\tscan_out\tflops\tfirst\tmiddle\tlast"
foreach chain_record $chain_records {
  puts $record [join $chain_record \t]
}
close $record
