# Clock arrival of the top's port registers against the mean of all its registers, and the clock pin
# slew, at one corner on the final database and SPEF. It stands in for sign-off's clock check at the
# top, whose audits do not end within a session (see signoff/pending).
# usage: make top-port-clocks
set stage_input $::env(FLOW_OUT)/final.odb
set corners [list $::env(PORT_CLOCKS_CORNER)]
source [file dirname [info script]]/../flow/common/load.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set out $::env(PORT_CLOCKS_OUT)
file mkdir $out

read_spef $::env(FLOW_OUT)/final.spef
reread_constraints

set period_ps [expr {[get_property [lindex [all_clocks] 0] period]}]
set skew_limit_ps [expr {max(0.05 * $period_ps, 30.0)}]
set slew_limit_ps 60.0

# midway between the early and the late arrival of the rising edge, as the port budgets count it
proc arrival {pin} {
  set text [sta::with_output_to_variable report {report_arrival -digits 3 $pin}]
  set at [string first "(core_clk ^) r " $report]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $report [expr {$at + 15}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# every register of the top, macros and clock gates aside
set arrivals [dict create]
set unread 0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set time [arrival $pin]
  if {$time eq ""} {
    incr unread
    continue
  }
  dict set arrivals [get_full_name $cell] $time
}
if {$unread || [dict size $arrivals] == 0} {
  puts "port clocks: $unread register clock pins without an arrival, [dict size $arrivals] read"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# registers on port paths: those an input reaches and those that reach an output
set port_registers [dict create]
foreach end [sta::find_timing_paths -path_delay max -from [all_inputs] -group_path_count 10000000] {
  set cell [get_cells -of_objects [$end pin]]
  if {[dict exists $arrivals [get_full_name $cell]]} {
    dict set port_registers [get_full_name $cell] input
  }
}
foreach end [sta::find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000000] {
  set start [get_property $end startpoint]
  set cell [get_cells -quiet -of_objects $start]
  if {$cell ne "" && [dict exists $arrivals [get_full_name $cell]]} {
    dict set port_registers [get_full_name $cell] output
  }
}

set worst_name ""
set worst 0.0
set outside 0
set table [open $out/port_registers.tsv w]
puts $table "register\tside\tarrival_ps\tfrom_mean_ps"
dict for {name side} $port_registers {
  set gap [expr {[dict get $arrivals $name] - $mean}]
  puts $table [format "%s\t%s\t%.1f\t%.1f" $name $side [dict get $arrivals $name] $gap]
  if {abs($gap) > $skew_limit_ps} {
    incr outside
  }
  if {$worst_name eq "" || abs($gap) > abs($worst)} {
    set worst $gap
    set worst_name $name
  }
}
close $table

# clock pin slew of every register
set slew_worst 0.0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
}

set corner $::env(PORT_CLOCKS_CORNER)
set summary [open $out/summary.txt w]
puts $summary [format "corner %s" $corner]
puts $summary [format "registers %d" [dict size $arrivals]]
puts $summary [format "mean_arrival_ps %.1f" $mean]
puts $summary [format "port_registers %d" [dict size $port_registers]]
puts $summary [format "worst_port_register %s" $worst_name]
puts $summary [format "worst_from_mean_ps %.1f" $worst]
puts $summary [format "port_registers_outside %d" $outside]
puts $summary [format "skew_limit_ps %.1f" $skew_limit_ps]
puts $summary [format "clock_slew_ps %.1f" $slew_worst]
puts $summary [format "clock_slew_pin %s" $slew_pin]
close $summary
puts [format "port clocks %s: %d of %d port registers beyond %.1f ps of the mean %.1f ps, worst %+.1f ps at %s; clock slew %.1f ps at %s" \
  $corner $outside [dict size $port_registers] $skew_limit_ps $mean $worst $worst_name $slew_worst $slew_pin]
if {$outside || ($corner eq "TT" && $slew_worst > $slew_limit_ps)} {
  exit 1
}
