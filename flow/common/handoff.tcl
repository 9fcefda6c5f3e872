# Hand-off views of one level from its final database, one kind a session.
# A timing model is written with one corner loaded, since with several the
# fast model takes the slow clock-to-output. The constraints are read after
# the extraction, as sign-off reads them, so that the mean clock arrival that
# the port budgets count from is that of the extracted tree.
set stage_input $::env(HANDOFF_DB)
set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_OUT)
set corners [list $::env(HANDOFF_CORNER)]
set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

proc extract_and_constrain {sdc} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

switch $view {
  physical {
    # cells without a signal pin (fill, decaps, taps) are left out of both netlists
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
          }
        }
        if {!$signals} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $handoff/netlist/$level.v
    write_verilog -include_pwr_gnd -remove_cells $physical $handoff/netlist/$level.pg.v
    if {$::env(HANDOFF_ABSTRACT)} {
      write_abstract_lef -bloat_occupied_layers $handoff/lef/$level.lef
    }
  }
  timing {
    set corner [lindex $corners 0]
    extract_and_constrain $::env(HANDOFF_SDC)
    write_timing_model -library_name ${level}_$corner $handoff/lib/${level}_$corner.lib
    report_clock_latency -include_internal_latency > $handoff/reports/clock/${level}_$corner.rpt
  }
  constraints {
    extract_and_constrain $::env(HANDOFF_SDC)
    write_sdc $handoff/sdc/${level}_$::env(HANDOFF_MODE).sdc
  }
  default {
    error "unknown hand-off view $view"
  }
}
