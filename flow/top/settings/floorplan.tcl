# outline
set edge_margin     8.0
set slice_channel   10.0
set channel_max     12.0
set spine_min       90.0
set core_inset      1.08

# placement grid of the slices: their edge pins stay on the M4 and M6 tracks (0.048 and 0.064 um)
set slice_grid_y    0.192
set slice_grid_x    1.728

# keep-outs
set slice_halo      1.08
set macro_halo      4.32
set tap_distance    25

# spine macros
set fab_master      fakeregfile_64x64
set fab_channel     20.0
set fab_gap         1.08
set token_master    fakeregfile_128x64
set token_y         12.96

# pins
set north_groups    {tri_* ret_* attr_*}
set south_groups    {tok_* rst_n scan_en scan_in* scan_out*}
set pin_hor_layers  {M4 M6}
set pin_ver_layers  {M5 M7}
set clock_port      clk
set clock_layer     M5
