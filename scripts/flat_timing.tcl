source [file dirname [info script]]/../flow/common/platform.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set sdc_files $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)

# inputs
set missing {}
foreach {input file} [list "top netlist" $top_netlist "top SPEF" $top_spef \
                        "slice netlist" $slice_netlist "slice SPEF" $slice_spef] {
  if {![file isfile $file]} {
    lappend missing "$input '$file'"
  }
}
if {![llength $sdc_files]} {
  lappend missing "SDC (none named)"
}
foreach sdc $sdc_files {
  if {![file isfile $sdc]} {
    lappend missing "SDC '$sdc'"
  }
}
if {[llength $missing]} {
  error "flat timing $mode $corner: missing [join $missing {, }]"
}
file mkdir $out

# libraries of the corner; the SRAM views have one corner only
foreach lib [cell_libraries $corner] {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [macro_liberty $master]
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}

# Neither the slice's Liberty view nor its abstract is read, so the top links
# through the slice's own netlist. The hierarchy is kept because read_spef
# -path needs it for nets that leave a slice by a port.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier vcache

# slices, each linked as a module of its own
set slices {}
foreach child [[[ord::get_db_block] getTopModule] getChildren] {
  set module [[$child getMaster] getName]
  if {$module eq "vcache_slice" || $module eq "vcache_slice_[$child getName]"} {
    lappend slices [$child getName]
  }
}
if {![llength $slices]} {
  error "flat timing $mode $corner: the top netlist holds no instance of vcache_slice"
}

proc read_parasitics {} {
  global top_spef slice_spef slices
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

read_parasitics

# annotation
# A driver that is left open or whose net reaches no other pin (an unused
# carry or SRAM data bit) has no wire, so the SPEF lists no net for it. Such
# drivers are listed and left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  error "flat timing $mode $corner: report_parasitic_annotation gave no counts"
}
set section {}
set unannotated {}
set dangling {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set terminal [lindex [sta::sta_to_db_pin $pin] 0]
    } else {
      set terminal [[ord::get_db_block] findBTerm $name]
    }
    if {$terminal eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set net [$terminal getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] == 1} {
      lappend dangling $name
    } else {
      lappend unannotated $name
    }
  }
}
if {[llength $unannotated] + [llength $dangling] != $unannotated_count || [llength $partial] != $partial_count} {
  error "flat timing $mode $corner: report_parasitic_annotation listed other drivers than it counted"
}
set report [open $out/annotation.rpt w]
puts $report "slices [join $slices { }]"
puts $report "unannotated_drivers [llength $unannotated]"
puts $report "partially_annotated_drivers [llength $partial]"
puts $report "drivers_without_loads [llength $dangling]"
foreach name $unannotated {
  puts $report "unannotated $name"
}
foreach name $partial {
  puts $report "partial $name"
}
foreach name $dangling {
  puts $report "without_loads $name"
}
close $report
set unannotated_nets [expr {[llength $unannotated] + [llength $partial]}]
if {$unannotated_nets} {
  error "flat timing $mode $corner: $unannotated_nets nets lack parasitics ([llength $unannotated] unannotated,\
    [llength $partial] in part), see $out/annotation.rpt"
}

# constraints
# The clock trees are built, so the SDC's port budgets count from a mean clock
# arrival. The budgets belong to the top, whose sign-off reads the slices as
# views and takes the mean over the top's own registers, so while the SDC is
# read the register query leaves out every register inside a slice. Read flat
# over all registers, the mean would move with the slices' own trees, and the
# top's port registers would be judged against registers that no budget names.
# The parasitics are read again because the SDC's set_load comes after them.
set ::clock_tree_built 1
rename all_registers all_registers_flat
proc all_registers {args} {
  set top {}
  set inside 0
  foreach pin [all_registers_flat {*}$args] {
    if {[lindex [split [get_full_name $pin] /] 0] in $::slices} {
      incr inside
    } else {
      lappend top $pin
    }
  }
  if {![llength $top] || !$inside} {
    error "flat timing $::mode $::corner: the register query found [llength $top] top registers and $inside in the\
      slices, and the port budgets need both to tell them apart"
  }
  return $top
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
rename all_registers {}
rename all_registers_flat all_registers
set_propagated_clock [all_clocks]
read_parasitics

check_setup -verbose > $out/check_setup.rpt
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
set unconstrained_count 0
foreach line [split [string trim $unconstrained] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> unconstrained_count]} {
    error "flat timing $mode $corner: unread check_setup line '$line'"
  }
}

# worst paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} > $out/hold.rpt

# paths across a slice boundary, through the slices' own pins
set boundary {}
foreach slice $slices {
  lappend boundary {*}[get_pins $slice/*]
}
report_checks -path_delay max -through $boundary -group_path_count 5 -sort_by_slack > $out/crossing_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -sort_by_slack > $out/crossing_hold.rpt

proc region {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::slices ? $first : "top"}]
}

set crossing [open $out/crossing.tsv w]
puts $crossing [join {mode corner check slack_ps from to startpoint endpoint} \t]
set crossing_worst {}
foreach {check delay} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -through $boundary -group_path_count 5 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $crossing [join [list $mode $corner $check [format %.1f $slack] [region $start] [region $end] $start $end] \t]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  lappend crossing_worst [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
close $crossing

# summary row, with the mean clock arrival when the SDC loads sign-off's helper
set mean_arrival none
if {[llength [info commands mean_clock_arrival]]} {
  set mean_arrival [format %.1f [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]]
}
set row [list $mode $corner \
  [format %.1f [sta::worst_slack -max]] [format %.1f [sta::total_negative_slack -max]] \
  [format %.1f [sta::worst_slack -min]] [format %.1f [sta::total_negative_slack -min]] \
  {*}$crossing_worst $mean_arrival $unconstrained_count]
set summary [open $out/summary.tsv w]
puts $summary [join {mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps crossing_setup_ps crossing_hold_ps
  mean_clock_arrival_ps unconstrained_endpoints} \t]
puts $summary [join $row \t]
close $summary
puts "flat timing: [join $row { }]"

# Unconstrained endpoints fail the session once its figures are written, so
# that the other paths are still seen.
if {$unconstrained_count} {
  error "flat timing $mode $corner: $unconstrained_count unconstrained endpoints, see $out/check_setup.rpt"
}
