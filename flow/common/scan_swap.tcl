# Swap every plain flop for its scan twin, keeping its name and nets. The
# twins have SE and SI more than the plain flops, so dbInst swapMaster refuses
# them and each flop is made anew.
set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx[123])_ASAP7_75t_(L|R|SL)$} $master_name -> kind vt]} {
    continue
  }
  set twin [$db findMaster $scan_twin($kind)_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL"} {
      error "$name: pin $term is not connected"
    }
    lappend nets $term $net
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {term net} $nets {
    [$scan_inst findITerm $term] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $swapped flops swapped, $left plain flops left"
if {$swapped == 0 || $left} {
  error "scan swap incomplete: $swapped swapped, $left plain flops left"
}
