# rails
set rail_width      0.018

# M7 straps over the spine and slices
set m7_width        0.544
set m7_pitch        10.8
set m7_offset       2.7

# mesh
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
