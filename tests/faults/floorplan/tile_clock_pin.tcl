# clk 3 um west of the middle
lassign [pin_centre clk] x y layer
place_pin -pin_name clk -layer $layer -location [list [expr {$x - 3.0}] $y] -force_to_die_boundary
