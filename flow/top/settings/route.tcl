# global routing
# M2 to M4 keep a fifth of their tracks for pin access. M5 to M7 carry the spine's long buses and the
# wires over the slices, where they reach no pins, and keep less.
set adjustment_low  0.20
set adjustment_high 0.05

# antenna repair after global routing
set antenna_iterations 5
set antenna_margin     30

# decaps before detailed routing, and the share of sites that the boundary columns and the response
# buffer keep free for the repair and ECO after routing
set decap_masters   {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1}
set reserve_share   0.12
set reserve_margin  2.0
set reserve_fab_margin 8.0
set spine_reserve_share   0.06
set spine_reserve_columns 16
set spine_reserve_rows    8
