# up_in_valid on M7
lassign [pin_centre up_in_valid] x y
place_pin -pin_name up_in_valid -layer M7 -location [list $x $y] -force_to_die_boundary
