# Timing views are written from views.sdc alone, because a driving cell on clk would be counted into every arc.
source [file dirname [info script]]/drivers.sdc
source [file dirname [info script]]/views.sdc
