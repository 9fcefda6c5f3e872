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

# synchronizer instances
# The netlist is flat, so the instance names of the synchronizer modules are
# read from the RTL. A flop below one of them keeps its plain master, because
# a scan mux on a synchronizer's first stage would join the asynchronous input
# to the chain.
set synchronizer_modules {vc_sync}
set synchronizer_names {}
set rtl_files [glob -nocomplain [file dirname [info script]]/../../rtl/*.sv]
if {![llength $rtl_files]} {
  error "no RTL under rtl/ to find the synchronizer instances in"
}
foreach file $rtl_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach module $synchronizer_modules {
    set pattern "\\m$module\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\[A-Za-z_\]\[A-Za-z0-9_\]*)\\s*(?:\\\[\[^\]\]*\\\]\\s*)?\\("
    foreach {match name} [regexp -all -inline $pattern $text] {
      lappend synchronizer_names $name
    }
  }
}
set synchronizer_names [lsort -unique $synchronizer_names]

proc under_synchronizer {name} {
  set scopes [lrange [split $name .] 0 end-1]
  foreach scope $scopes {
    regsub {\[[0-9]+\]$} $scope {} scope
    if {$scope in $::synchronizer_names} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx[123])_ASAP7_75t_(L|R|SL)$} $master_name -> kind vt]} {
    continue
  }
  set name [$inst getName]
  if {[under_synchronizer $name]} {
    odb::dbStringProperty_create $inst scan_exempt synchronizer
    lappend kept $name
    continue
  }
  set twin [$db findMaster $scan_twin($kind)_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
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

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    lappend left [$inst getName]
  }
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept plain, [llength $left] other plain flops left"
foreach name $kept {
  puts "scan: kept plain $name"
}
if {$swapped == 0 || [llength $left]} {
  error "scan swap incomplete: $swapped swapped, plain flops left: [lrange $left 0 9]"
}
