# qrd_tile floorplan: outline, rows, tracks and pins
source $::env(FLOW_DIR)/common/read_kit.tcl
read_verilog $::env(NETLIST)
link_design qrd_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The outline was frozen with the RTL: the frozen tile's 4,856 um2 of cells, scan flops included, at
# 60% utilization gave a core of 249 rows of 2,230 sites (120.42 x 67.23 um). The top is built around
# it, so it stays at this size whatever synthesis gives; the log shows the utilization.
set row_height 0.270
set site_width 0.054
set rows 249
set sites 2230
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "outline: core %.2f x %.2f um (%d rows of %d sites), cells %.1f um2 before scan, %.1f%%" \
    $core_width $core_height $rows $sites $cell_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# Four rows of margin keep the pins clear of the outer rows and their taps.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# Pins
# Every south pin has its partner on the north edge at the same x, so wires between tiles run
# straight across the channel. The eight scan chains own eight equal strips of the width, and
# their pins sit in the middle of their strip; the chain pins share out the rest of the width,
# down path to the west and up path to the east, leaving the clock and test pins a gap in the middle.
set pin_layer M5
set tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]]
set used [dict create]

proc free_track {x} {
    upvar tracks tracks used used
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set nearest [expr {int(round(($x - [lindex $tracks 0]) / double($pitch)))}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set index [expr {$nearest + $step}]
        if {$index < 2 || $index >= [llength $tracks] - 2} continue
        if {[dict exists $used [expr {$index - 1}]] || [dict exists $used $index]
            || [dict exists $used [expr {$index + 1}]]} continue
        dict set used $index 1
        return [lindex $tracks $index]
    }
    error "no free $::pin_layer track near $x"
}

proc place_at {name x edge} {
    upvar dbu dbu die_height die_height
    set y [expr {$edge eq "north" ? $die_height : 0.0}]
    place_pin -pin_name $name -layer $::pin_layer -location [list [expr {double($x) / $dbu}] $y] \
        -force_to_die_boundary
}

# Names sort by field, then by bit.
proc port_order {a b} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $a -> field_a bit_a
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $b -> field_b bit_b
    if {$field_a ne $field_b} { return [string compare $field_a $field_b] }
    expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}

set ports [lmap bterm [$block getBTerms] { $bterm getName }]
proc south_ports {pattern} {
    upvar ports ports
    lsort -command port_order [lsearch -all -inline -glob $ports $pattern]
}
proc partner {name} {
    upvar ports ports
    set other [string map {dn_in_ dn_out_ up_out_ up_in_ scan_in scan_out} $name]
    if {$other ni $ports} { error "$name has no partner port $other" }
    return $other
}

set core_left [expr {int(round($margin * $dbu))}]
set core_span [expr {int(round($core_width * $dbu))}]
set middle [expr {$core_left + $core_span / 2}]

set clock_x [free_track $middle]
place_at clk $clock_x south
set offset 0
foreach name {rst_n scan_en test_mode} {
    incr offset [expr {int(1.0 * $dbu)}]
    place_at $name [free_track [expr {$middle - $offset}]] south
}

set chains [south_ports scan_in*]
set count [llength $chains]
for {set i 0} {$i < $count} {incr i} {
    set x [free_track [expr {$core_left + ($i + 0.5) * $core_span / $count}]]
    place_at [lindex $chains $i] $x south
    place_at [partner [lindex $chains $i]] $x north
}

set pairs [concat [south_ports dn_in_*] [south_ports up_out_*]]
set gap [expr {int(6.0 * $dbu)}]
set reach [expr {int(0.04 * $core_span)}]
set low [expr {$core_left + $reach}]
set high [expr {$core_left + $core_span - $reach}]
set usable [expr {($high - $low) - 2 * $gap}]
set step [expr {double($usable) / ([llength $pairs] - 1)}]
for {set i 0} {$i < [llength $pairs]} {incr i} {
    set x [expr {$low + $i * $step}]
    if {$x > $middle - $gap} { set x [expr {$x + 2 * $gap}] }
    set x [free_track $x]
    set name [lindex $pairs $i]
    place_at $name $x south
    place_at [partner $name] $x north
}

set unplaced [lmap bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

write_db $::env(OUT)
