# The upper grid: the M8 and M9 mesh that the grid stage lays again on the routed database.
#
# On run t36 the mesh held most of the top's drop. Its straps of 1.6 um every 12 um in thirds (VDD, VSS,
# and VDD_SW or nothing) gave each net 13% of each layer, and sign-off read 2.08% on VDD at u_slice0's
# terminal, 1.92% on VDD_SW at u_slice3's and 2.27% on VSS at u_slice2's, against 1.8%. On run t22's
# layout the VDD_SW terminal fell from 1.57% to 0.21% with M8 and M9 taken as ideal.
#
# M8 runs east-west over the whole die and carries VDD to the cells east of the switched slices, so it
# keeps three nets in thirds of its pitch, with VDD_SW in the free third over the switched slices. The
# generator lays a strap between straps of other nets from an earlier pass only where each gap is over
# twice the 1.0 um spacing of wide metal: at a 12 um pitch it took 1.8 um straps (2.2 um gaps) and left
# out those of 2.0 um, so M8 has 1.8 um, 15% of the layer a net.
set upper_m8_width  1.8
set upper_m8_pitch  12.0
set upper_m8_offset 2.7
# M9 runs north-south and needs two nets in each part of the die: VDD and VSS over the west slices and the
# spine, VDD_SW and VSS over the switched slices. Each part is laid in one pass with its own spacing, so
# straps of 1.8 um every 6 um (1.2 um gaps) give each net 30% of M9, and VDD_SW takes VDD's place.
set upper_m9_width  1.8
set upper_m9_pitch  6.0
set upper_m9_offset 2.7

# via cuts that the ASAP7 spacing rules accept, as in the grid stage
set upper_cut_pitch_m8_m9 0.114
