set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold flavours, in the order the libraries are read
set vt_flavours {LVT RVT SLVT}
array set vt_tag {LVT L RVT R SLVT SL}

proc cell_libraries {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
}

# macros: the abstracts are the kit's, the timing views are run-time copies
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
proc macro_lef {master} {
  return $::lef_dir/$master.lef
}

# the SRAM views have one corner only, so every corner reads the same copy
proc macro_liberty {master} {
  return $::env(MACRO_VIEW_DIR)/$master.lib
}

# cells that neither synthesis nor repair may use
#   small and fractional drives crowd the pins, as in the platform's own list
#   DFFHQx4 and DFFLQx4 have Q and no scan twin, and DFFASRHQNx1 has no scan twin
#   scan flops are swapped in after the floorplan
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set dont_use_synthesis [concat $dont_use_common {SDF*}]
set dont_use_layout $dont_use_common

# the delay cells, which the list above bars, serve hold repair alone
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# scan flop for each plain flop
array set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {}
foreach vt $vt_flavours {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt_tag($vt)
  }
}
