source [file dirname [info script]]/../common/platform.tcl
source [file dirname [info script]]/settings/floorplan.tcl

set out $::env(FLOW_OUT)

# libraries and netlist
# The slice abstract is a LEF of its own, so the netlist is read here rather than by the common loader.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [macro_lef $master]
}
read_lef $::env(TOP_SLICE_LEF)
read_verilog $::env(FLOW_NETLIST)
link_design vcache

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# outline from the slice abstract
set slice_master [[ord::get_db] findMaster vcache_slice]
if {$slice_master eq "NULL"} {
  fail "no vcache_slice abstract"
}
set slice_w [expr {[$slice_master getWidth] / double($dbu)}]
set slice_h [expr {[$slice_master getHeight] / double($dbu)}]

set south_y [snap_up $edge_margin $slice_grid_y]
set north_y [snap_up [expr {$south_y + $slice_h + $slice_channel}] $slice_grid_y]
set channel [expr {$north_y - $south_y - $slice_h}]
set die_h   [expr {$north_y + $slice_h + $south_y}]
set die_w   [expr {2.0 * $die_h}]
set west_x  [snap_up $edge_margin $slice_grid_x]
set east_x  [expr {$die_w - $west_x - $slice_w}]
set spine_x0 [expr {$west_x + $slice_w}]
set spine_x1 $east_x
set spine_w [expr {$spine_x1 - $spine_x0}]

puts [format "outline: die %.3f x %.3f um, slice %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $die_w $die_h $slice_w $slice_h $spine_w $channel]
if {$channel > $channel_max} {
  fail [format "channel of %.3f um is over %.1f um" $channel $channel_max]
}
if {$spine_w < $spine_min} {
  fail [format "spine of %.3f um is under %.1f um" $spine_w $spine_min]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_inset $core_inset [expr {$die_w - $core_inset}] [expr {$die_h - $core_inset}]]
source $platform_dir/openRoad/make_tracks.tcl

# slices
# The east slices are mirrored so that every slice has its engine pins on the die edge
# and its return paths on the spine.
place_macro -macro_name u_slice0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_slice1 -location [list $west_x $south_y] -orientation R0
place_macro -macro_name u_slice2 -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_slice3 -location [list $east_x $south_y] -orientation MY

# fetch-ahead buffer
# Two columns at mid-height face a shared pin channel, so the spine keeps M1 to M4 on
# both sides for the vertical return paths.
set spine_xc [expr {($spine_x0 + $spine_x1) / 2.0}]
set die_yc   [expr {$die_h / 2.0}]
set fab [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fab_master} {
    lappend fab [$inst getName]
  }
}
set fab [lsort -dictionary $fab]
set fab_master_db [[ord::get_db] findMaster $fab_master]
set fab_w [expr {[$fab_master_db getWidth] / double($dbu)}]
set fab_h [expr {[$fab_master_db getHeight] / double($dbu)}]
set left_count [expr {([llength $fab] + 1) / 2}]
set right_count [expr {[llength $fab] - $left_count}]
set left_x  [expr {$spine_xc - $fab_channel / 2.0 - $fab_w}]
set right_x [expr {$spine_xc + $fab_channel / 2.0}]
set index 0
foreach name $fab {
  if {$index < $left_count} {
    set row $index
    set count $left_count
    set x $left_x
    set orient MY
  } else {
    set row [expr {$index - $left_count}]
    set count $right_count
    set x $right_x
    set orient R0
  }
  set column_h [expr {$count * $fab_h + ($count - 1) * $fab_gap}]
  set y [expr {$die_yc - $column_h / 2.0 + $row * ($fab_h + $fab_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  incr index
}

# token queue
set token [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $token_master} {
    lappend token [$inst getName]
  }
}
if {[llength $token] != 1} {
  fail "expected one $token_master, found [llength $token]"
}
place_macro -macro_name [lindex $token 0] -location [list [expr {$spine_xc + $fab_channel / 2.0}] $token_y] -orientation R0

suppress_message PPL 70
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    fail "macro [$inst getName] is not placed"
  }
}

# channel between the switched slices
# It lies inside the VDD_SW region of the power grid with both east slices, so its rows end at the spine.
set channel_y0 [expr {round(($south_y + $slice_h) * $dbu)}]
set channel_y1 [expr {round($north_y * $dbu)}]
set row_end [expr {round(($east_x - $macro_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_y0 || [$box yMax] > $channel_y1} continue
  set origin [$row getOrigin]
  set spacing [$row getSpacing]
  set sites [expr {($row_end - [lindex $origin 0]) / $spacing}]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
}

# rows and taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# engine and slice scan pins
# Each port that belongs to a slice pin on the outer edge takes that pin's layer and track
# on the die edge, so the wire between them is one straight run. A slice's scan bits are
# 16K+15 to 16K of the top's scan ports, and those of the switched slices pass a clamp.
set aligned 0
set shared {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $slice]
  set slice_box [$inst getBBox]
  set slice_xc [expr {([$slice_box xMin] + [$slice_box xMax]) / 2}]
  set outer_west [expr {[$inst getOrient] eq "R0"}]
  set chain_base [expr {16 * [string index $slice end]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set pin_xc [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$outer_west != ($pin_xc < $slice_xc)} continue
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(scan_in|scan_out)\[([0-9]+)\]$} $pin -> port bit]} {
      set port_name "$port\[[expr {$chain_base + $bit}]\]"
    } elseif {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
      set port_name [[lindex [$net getBTerms] 0] getName]
    } else {
      lappend shared "$slice/$pin"
      continue
    }
    set x [expr {$outer_west ? 0.0 : $die_w}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name $port_name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr aligned
  }
}
puts "pins lined up with slice pins: $aligned"
puts "outer slice pins on shared nets: [join $shared {, }]"

# north and south pins over the spine
set north [list]
set south [list]
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {$name eq $clock_port} continue
  set side ""
  foreach pattern $north_groups {
    if {[string match $pattern $name]} {set side north}
  }
  foreach pattern $south_groups {
    if {[string match $pattern $name]} {set side south}
  }
  if {$side eq ""} {
    fail "port $name has no side"
  }
  lappend $side $name
}
puts "north pins: [llength $north], south pins: [llength $south]"

set spine_pins [format "%.3f-%.3f" $spine_x0 $spine_x1]
set_io_pin_constraint -pin_names $north -region top:$spine_pins
set_io_pin_constraint -pin_names $south -region bottom:$spine_pins
place_pin -pin_name $clock_port -layer $clock_layer -location [list $spine_xc 0] -force_to_die_boundary
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fail "port [$bterm getName] is not placed"
  }
}

# scan flops
source [file dirname [info script]]/../common/scan_swap.tcl

write_db $out/floorplan.odb
