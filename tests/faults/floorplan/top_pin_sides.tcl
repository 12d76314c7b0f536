# snap_valid on the east edge
lassign [pin_centre snap_valid] x y layer
place_pin -pin_name snap_valid -layer $layer -location [list [expr {[$die xMax] / $dbu}] $y] -force_to_die_boundary
