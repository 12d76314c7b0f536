# scan_out[3] two M5 tracks east of scan_in[3]
lassign [pin_centre {scan_out[3]}] x y layer
place_pin -pin_name {scan_out[3]} -layer $layer -location [list [expr {$x + 0.096}] $y] -force_to_die_boundary
