# dn_in_valid on the east edge
place_pin -pin_name dn_in_valid -layer M4 -location [list [expr {[$die xMax] / $dbu}] 30.0] -force_to_die_boundary
