source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings/grid.tcl

# outline: 5,040 sites by 624 rows
set die_width 272.16
set die_height 168.48
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# macro row along the south edge
set block [ord::get_db_block]
set positions {}
set attributes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {[string match *position* $name]} {
    lappend positions $name
  } elseif {[string match *attr* $name]} {
    lappend attributes $name
  } else {
    error "fakeram_256x128 $name is neither a position copy nor an attribute macro"
  }
}
set positions [lsort -dictionary $positions]
set attributes [lsort -dictionary $attributes]
if {[llength $positions] != 3 || [llength $attributes] != 8} {
  error "expected 3 position and 8 attribute macros, found [llength $positions] and [llength $attributes]"
}

# Pins are on the macro's west edge in R0 and on its east edge in MY. Each
# pair faces one channel, and the third position copy has a channel of its
# own, so no channel mixes position and attribute traffic.
set row_margin 15.0
set macro_width 16.72
set row [list \
  [list [lindex $positions 0] MY] channel [list [lindex $positions 1] R0] \
  channel [list [lindex $positions 2] R0] [list [lindex $attributes 0] MY] \
  channel [list [lindex $attributes 1] R0] [list [lindex $attributes 2] MY] \
  channel [list [lindex $attributes 3] R0] [list [lindex $attributes 4] MY] \
  channel [list [lindex $attributes 5] R0] [list [lindex $attributes 6] MY] \
  channel [list [lindex $attributes 7] R0]]

# The SRAM's signal pins end 24 nm inside its pin edge and its M4 rails begin
# 48 nm inside it. A strap that crosses the rails' ends puts its via's M4
# within 40 nm of the wires on the pins, which breaks M4.S.2 (horizontal M4
# spacing). A pin edge is clear when no strap edge lies within 0.17 um of it,
# which leaves a whole via's width between them.
proc pin_edge_clear {x orientation} {
  set edge [expr {$orientation eq "R0" ? $x : $x + $::macro_width}]
  foreach strap [list $::m5_offset [expr {$::m5_offset + $::m5_width + $::m5_spacing}]] {
    set left [expr {$strap - $::m5_width / 2.0}]
    foreach strap_edge [list $left [expr {$left + $::m5_width}]] {
      set gap [expr {fmod($edge - $strap_edge, $::m5_pitch)}]
      if {$gap < 0} {
        set gap [expr {$gap + $::m5_pitch}]
      }
      if {$gap < 0.17 || $gap > $::m5_pitch - 0.17} {
        return 0
      }
    }
  }
  return 1
}

# x snapped to the least common multiple of the site (0.054) and M5 (0.048) pitches
set snap 0.432
set channels [llength [lsearch -all $row channel]]
set channel_width [expr {($die_width - 2 * $row_margin - 11 * ($macro_width + $snap)) / $channels}]
set x $row_margin
foreach item $row {
  if {$item eq "channel"} {
    set x [expr {$x + $channel_width}]
    continue
  }
  lassign $item name orientation
  set x [expr {ceil($x / $snap - 1e-6) * $snap}]
  while {![pin_edge_clear $x $orientation]} {
    set x [expr {$x + $snap}]
  }
  place_macro -macro_name $name -location "$x 0" -orientation $orientation
  set x [expr {$x + $macro_width}]
}
if {$x > $die_width - $row_margin} {
  error "macro row ends at $x, closer than $row_margin um to the east edge"
}

# keep-outs and taps
set halo 2.0
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

write_db $out/floorplan.odb
