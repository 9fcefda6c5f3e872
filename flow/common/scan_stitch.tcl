# Each chain takes a horizontal band of flops, of equal count, and runs east
# along its lower half and back west along its upper half, so that both ends
# lie at the west edge. scan_chains holds a {scan_in scan_out} pair a chain.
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

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] is not placed"
    }
    lappend flops [concat [list $inst] [centre $inst]]
  }
}
set chain_count [llength $scan_chains]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "$flop_count scan flops for $chain_count chains"
}

set flops [lsort -integer -index 2 $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {([llength $band] + 1) / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]

  lassign [lindex $scan_chains $chain] in_name out_name
  set net [port_net $block $in_name]
  foreach flop [concat $outward $homeward] {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "[$inst getName] is stitched already"
    }
    $si connect $net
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
  $out_port connect $net
  lappend lengths [llength $band]
}
puts "scan: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
