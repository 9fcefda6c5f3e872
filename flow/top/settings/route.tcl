# global routing
# M2 to M4 keep a fifth of their tracks for pin access. M5 to M7 carry the spine's long buses and the
# wires over the slices, where they reach no pins, and keep less.
set adjustment_low  0.20
set adjustment_high 0.05

# antenna repair after global routing
set antenna_iterations 5
set antenna_margin     30
