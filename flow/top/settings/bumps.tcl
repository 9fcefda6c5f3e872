# bump array
# Fifteen columns on the 50 um pitch reach within 13 um of the west and east edges; thirteen left
# 63 um of the west slices without a VDD bump, and VDD dropped 3.63% there and in the spine (run t22).
set bump_pitch      50.0
set bump_columns    15
set bump_rows       7
set bump_pad        16.0

# Feed points every 2 um along each strap of the bump's net under its pad, as the pad's via array
# joins the strap over the pad's whole length.
set bump_point_step 2.0

set fab_master      fakeregfile_64x64
