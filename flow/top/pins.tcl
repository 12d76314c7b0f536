# qrd_top pins: streams on the west and east edges, control on the south edge
source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# Band limits from the placed SRAMs
set band_top 0
set west_end 0
set east_start $die_width
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set band_top [expr {max($band_top, [ord::dbu_to_microns [$box yMax]])}]
    if {[ord::dbu_to_microns [$box xMin]] < $die_width / 2} {
        set west_end [expr {max($west_end, [ord::dbu_to_microns [$box xMax]])}]
    } else {
        set east_start [expr {min($east_start, [ord::dbu_to_microns [$box xMin]])}]
    }
}

# Clock root
# clk enters at the middle of the south edge, under the centre channel that carries the clock trunk.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.4} \
    -force_to_die_boundary

# Stream pins
# The SRAMs stand against the west and east edges and block M1 to M4 there, so the stream pins are
# spread along the band on M6, which crosses the SRAMs, in bus order from the bottom.
proc spread_pins {ports x low high} {
    set step [expr {($high - $low) / ([llength $ports] - 1)}]
    set y $low
    foreach port $ports {
        place_pin -pin_name $port -layer M6 -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}
set stream_in {}
foreach pattern {snap_valid snap_ready snap_last snap_data[*] chan_valid chan_ready chan_last chan_data[*]} {
    lappend stream_in {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}
set stream_out {}
foreach pattern {out_valid out_ready out_kind out_last out_data[*]} {
    lappend stream_out {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}
spread_pins $stream_in 0 1.0 [expr {$band_top - 1.0}]
spread_pins $stream_out $die_width 1.0 [expr {$band_top - 1.0}]

# Scan pins
# Each scan input sits under its chain's pin on the first tile, so the wire runs straight north. The
# scan outputs are spread along the south edge in chain order, because the stitching ends each chain
# in the strip of the band above its port.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qrd_tile"} { dict set tiles [$inst getName] $inst }
}
set first_tile [dict get $tiles [lindex [lsort -dictionary [dict keys $tiles]] 0]]
set chains [llength [get_ports {scan_in[*]}]]
for {set i 0} {$i < $chains} {incr i} {
    set box [[$first_tile findITerm "scan_in\[$i\]"] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name "scan_in\[$i\]" -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {($i + 0.5) * $die_width / $chains}]
    place_pin -pin_name "scan_out\[$i\]" -layer M5 -location [list $x 0] -force_to_die_boundary
}

# AXI, resets and test controls
set control [lmap port [get_ports {s_axi_* irq rst_n axi_rst_n scan_en test_mode}] { get_full_name $port }]
set_io_pin_constraint -pin_names $control -region [format "bottom:%.3f-%.3f" $west_end $east_start]
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(OUT)
