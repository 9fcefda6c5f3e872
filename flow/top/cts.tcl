source [file dirname [info script]]/settings/cts.tcl
source [file dirname [info script]]/settings/scan.tcl
set stage_input $::env(FLOW_OUT)/place.odb
set corners {SS FF}
source [file dirname [info script]]/../common/load.tcl
set block [ord::get_db_block]

# register files off the macro tree
# The tree builder gives macros a tree of their own and clocks them well ahead of the registers around
# them, which costs hold buffers on every macro input. The register files' clock pins leave the clock
# net while the tree is built. Each register file then gets a leaf buffer of its own beside its clock
# pins, driven from the same net as the nearest ungated leaf buffer, so that it is clocked with the
# registers around it. Hung on a register leaf directly, as on run t19, the register files
# came 40 to 90 ps after the registers' mean at the slow corner, with the registers on those leaves.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne "vcache_slice"} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "clock tree: [llength $macro_clocks] register file clock pins held off the tree"

source [file dirname [info script]]/clock_tree.tcl
set_propagated_clock [all_clocks]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ungated clock nets, from the port through the tree's buffers and never through a clock gate
set ungated [dict create [$clock_net getName] 1]
set frontier [list $clock_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![dict exists $ungated [$output getName]]} {
      dict set ungated [$output getName] 1
      lappend frontier $output
    }
  }
}

# leaf buffers: tree buffers on ungated nets whose output clocks registers
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || ![dict exists $ungated [$input getName]]} continue
  set registers 0
  foreach iterm [$output getITerms] {
    if {[regexp {^S?DF} [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaf_buffers [concat [list $inst] [centre [$inst getBBox]]]
  }
}

# one leaf buffer for each register file, at its clock pins
set register_files {}
foreach iterm $macro_clocks {
  dict lappend register_files [[$iterm getInst] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {name iterms} $register_files {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set best ""
  set best_distance 0
  foreach leaf $leaf_buffers {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "Error: no ungated leaf buffer for $name"
    exit 1
  }
  # the strongest buffer of the leaf's own threshold voltage: a register file's two clock pins take
  # more than a leaf of registers, and a copy of the leaf's own buffer gave them 74.3 ps of slew at TT
  # on run t26, against the 60 ps allowed
  set strong_name [regsub {^BUF[^_]*} [[$best getMaster] getName] BUFx12f]
  set strong [[ord::get_db] findMaster $strong_name]
  if {$strong eq "NULL"} {
    puts "Error: no master $strong_name for the register files' leaf buffers"
    exit 1
  }
  set buffer [odb::dbInst_create $block $strong regfile_clock_buffer_$count]
  set net [odb::dbNet_create $block regfile_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  # beside the pins, on the logic's side of the macro; detailed placement makes it legal
  set macro_box [[[lindex $iterms 0] getInst] getBBox]
  set side [expr {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax]) ? -1 : 1}]
  set bx [expr {$side < 0 ? [$macro_box xMin] - 2 * $dbu : [$macro_box xMax] + 2 * $dbu}]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s, %s beside %s %.1f um away" $name [$net getName] $strong_name [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr count
}
global_connect

# Chains again, leaf by leaf, with the slice's reorder, since the top's chains follow the same bands.
# Neighbours in a band often sit behind different clock gates of the response buffer, and a shift
# between them needed a hold buffer.
set scan_chains {}
for {set chain $top_chain_first} {$chain < $top_chain_first + $top_chain_count} {incr chain} {
  lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
source [file dirname [info script]]/../slice/scan_reorder.tcl
source [file dirname [info script]]/scan_outputs.tcl

# port budgets count from the mean clock arrival once the tree stands
set ::clock_tree_built 1
estimate_parasitics -placement
reread_constraints

# port buffers: the weak ones that buffer_ports leaves are replaced by this floor where a port buffer is kept
set port_buffer_floor BUFx6f_ASAP7_75t_SL
set port_buffer_weak {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L \
  BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L \
  BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_R BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L}

# Engine ports reach their slice pins through a port buffer alone, and their hold at those pins is the
# slice's own budget. Padding them in the top took 16,900 hold buffers and cost their setup 250 ps, so
# their nets are kept as they stand. An output's buffer is raised to the floor first: a BUFx2 RVT took
# 62 ps at SS behind the slice's output on eng1_vtx_ready, which then missed setup by 1.9 ps (run t49),
# and an output's hold at FF has the slice's clock-to-output to spare.
set engine_nets 0
foreach port [$block getBTerms] {
  if {![regexp {^eng[0-3]_} [$port getName]]} continue
  set net [$port getNet]
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    puts "Error: port [$port getName] has no port buffer"
    exit 1
  }
  set inner [expr {[$port getIoType] eq "INPUT" ? [[$buffer findITerm Y] getNet] : [[$buffer findITerm A] getNet]}]
  set slice_only 1
  foreach iterm [$inner getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $buffer && [[$inst getMaster] getName] ne "vcache_slice"} {
      set slice_only 0
    }
  }
  if {$slice_only} {
    if {[$port getIoType] eq "OUTPUT" && [[$buffer getMaster] getName] in $port_buffer_weak} {
      $buffer swapMaster [[ord::get_db] findMaster $port_buffer_floor]
    }
    $net setDoNotTouch 1
    $inner setDoNotTouch 1
    $buffer setDoNotTouch 1
    incr engine_nets
  }
}
puts "engine ports kept as they stand: $engine_nets"

# input port buffers
# Each input's budget paths start at its port buffer. On run t40 hold repair put a hold buffer ahead of
# the attr_rsp_ready buffer and sized that buffer down to BUFx2 RVT (41 ps at SS), which slowed all 68 of
# its registers, where the registers that needed hold were a few. The buffers of the attribute, triangle,
# retire and token inputs are at least BUFx6f SLVT and are kept, and so are their port nets, so that hold
# repair pads the loads that need it.
set kept_port_buffers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || ![regexp {^(attr_|tri_ready|ret_|tok_)} [$port getName]]} continue
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    puts "Error: input [$port getName] has no port buffer of its own"
    exit 1
  }
  set buffer [[lindex $loads 0] getInst]
  if {[[$buffer getMaster] getName] in $port_buffer_weak} {
    $buffer swapMaster [[ord::get_db] findMaster $port_buffer_floor]
  }
  $net setDoNotTouch 1
  $buffer setDoNotTouch 1
  incr kept_port_buffers
}
puts "input port buffers kept: $kept_port_buffers"

estimate_parasitics -placement

repair_timing -setup
unset_dont_use $hold_cells
set_hold_only [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# balance between the slices and the top's own registers
estimate_parasitics -placement
set stage cts
source [file dirname [info script]]/../common/summary.tcl
set summary [open $reports/cts_summary.txt a]
foreach corner $corners {
  puts $summary [format "top_mean_arrival_ps_%s %.1f" $corner [mean_clock_arrival core_clk $corner]]
}
close $summary
report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -through [get_pins {u_slice*/*}] -group_path_count 10 > $reports/cts_slice_setup.rpt
report_checks -path_delay min -through [get_pins {u_slice*/*}] -group_path_count 10 > $reports/cts_slice_hold.rpt

write_db $out/cts.odb
write_def $out/cts.def
