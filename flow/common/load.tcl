source [file dirname [info script]]/platform.tcl

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# slow corner alone unless the stage names more; the SRAMs' one view serves all
if {![info exists corners]} {
  set corners {SS}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach lib [cell_libraries $corner] {
    read_liberty {*}$corner_option $lib
  }
  foreach master $macro_masters {
    read_liberty {*}$corner_option [macro_liberty $master]
  }
  # hardened blocks: FLOW_BLOCK_LIBS names each view with CORNER in place of
  # the corner, so that every corner reads its own view
  if {[info exists ::env(FLOW_BLOCK_LIBS)]} {
    foreach lib $::env(FLOW_BLOCK_LIBS) {
      read_liberty {*}$corner_option [string map [list CORNER $corner] $lib]
    }
  }
}

if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef [macro_lef $master]
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
}

foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}

# Port budgets count from the register whose clock arrival lies nearest the
# mean, and the SDC picks it when it is read, by the parasitics then in force.
# Sign-off reads the SDC after the extracted parasitics, so a stage that has
# new parasitics reads it again before it repairs or reports.
proc reread_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# wire values: the platform's fit for signals, M5 for clock nets, which are routed high
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_layout

# signal layers: the slice stops at M6, the top at M7; a new floorplan has no tracks yet
set top_layer $::env(FLOW_TOP_LAYER)
if {[info exists stage_input]} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}
