# rails
set rail_width      0.018

# M7 straps over the spine and slices
set m7_width        0.544
set m7_pitch        10.8
set m7_offset       2.7

# spine straps
# One M5 strap of each net every 5.4 um, and every other one under the M7 strap of its net; M6 pairs
# about every 10.8 um tie them to M7. They end this far inside the spine, clear of the slices' edge pins.
# At 2.7 um the straps' via stacks took a fifth of M4's tracks at the rails, and global routing
# overflowed 1,067 gcell edges around the register files' pins.
set spine_m5_width      0.12
set spine_m5_pitch      5.4
set spine_m5_vdd_offset 2.912
set spine_m5_vss_offset 1.112
# Each M6 strap is centred on an M2 rail of its own net, so that the M6 pads of the rails' via stacks to
# M7 lie inside it: a strap that only overlapped a pad left a notch, which the router flags as Rect Only
# (382 markers on run t23, 138 on run t24). Rails lie every 0.27 um from the core's edge, VSS first.
set spine_m6_width      0.288
set spine_m6_pitch      10.8
set spine_m6_offset     2.826
set spine_m6_spacing    4.842
set spine_edge_clearance 2.16
# M4 landing of the spine stacks' vias, in database units: 24 nm high as in the slice, at most 104 nm wide
set m4_landing_height     24
set m4_landing_half_width 52

# mesh
# Over the switched slices M9 carries VDD_SW in two thirds of each pitch, VDD's and the free one, since
# VDD has no load there and reaches the east edge on M8.
set mesh_width      1.6
set mesh_pitch      12.0
set m8_offset       2.7
set m9_offset       2.7

# spine macros: M4 pins reach M7 through M5 and M6
set macro_m5_width  0.12
set macro_m5_pitch  2.16
set macro_m5_offset 1.08
set macro_m6_width  0.288
set macro_m6_pitch  5.4
set macro_halo      1.0

# via cuts that the ASAP7 spacing rules accept
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# instances on the switched rail
set switched_slices {^u_slice[23]$}
