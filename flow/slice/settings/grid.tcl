# M5 straps of the slice's core grid, in um from the core's west edge: a VDD and
# VSS pair every pitch. The floorplan reads these too, to keep the SRAMs' pin
# edges clear of the vias that join the straps to the SRAMs' M4 rails.
set m5_width   0.12
set m5_spacing 0.072
set m5_pitch   2.7
set m5_offset  0.3
