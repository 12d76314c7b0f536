# out_valid on M8
lassign [pin_centre out_valid] x y
place_pin -pin_name out_valid -layer M8 -location [list [expr {[$die xMax] / $dbu}] $y] -force_to_die_boundary
