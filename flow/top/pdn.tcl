# Power grid: M8 and M9 from the bumps, M7 down to the tiles and the SRAMs
source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(IN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 and M8 form a dense mesh under the bumps, because both layers have 0.4 ohm a square and the tiles
# draw about 1.2 W/mm2. The deck allows at most 2 um on M8 and M9 and 0.64 um on M7, and wide M9 straps
# need 1 um between them, so the mesh is made of many straps at those widths rather than a few wide
# ones. The M7 straps cross the tiles' M6 straps, and M5 and M6 carry the supply down to the cell rails
# of the band and channels.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default 34 nm apart break the deck's 45 nm spacing, and stacked V8 cuts break its wire
# rules, so both connections get a wider cut pitch. The wide M7 to M9 crossings get sparser arrays to
# keep the via count down; each still has dozens of cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.24
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.456

# Tiles
# The tile's grid ends in M6 straps; the top's M7 straps land on them.
define_pdn_grid -name tiles -macro -cells qrd_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supply pins are M4 straps across the macro. Each SRAM draws nearly as much as a tile on a small
# part of its area, so it gets its own dense M5, M6 and M7 straps with via arrays down to every pin.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} \
    -voltage_domains CORE -halo {2.0 0.54 2.0 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.408 -pitch 1.44 -offset 2.0
add_pdn_stripe -grid memories -layer M6 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 2.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8} -cut_pitch 0.24

pdngen

# SRAM straps clear of the edge pins
# The stream pins sit on M6 at the west and east edges, over the SRAMs that stand there, so the SRAMs'
# M6 straps and their vias stop 2 um short of those edges.
set block [ord::get_db_block]
set die_width [[$block getDieArea] xMax]
set edge_clearance [ord::microns_to_dbu 2.0]
set memory_width [ord::microns_to_dbu 0.544]
set trimmed 0
set cut_rows {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            set low [$wire xMin]
            set high [$wire xMax]
            if {$low >= $edge_clearance && $high <= $die_width - $edge_clearance} continue
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} { set via [$wire getBlockVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                if {"M6" in $layers && ($high <= $edge_clearance || $low >= $die_width - $edge_clearance)} {
                    odb::dbSBox_destroy $wire
                    incr trimmed
                }
                continue
            }
            if {[[$wire getTechLayer] getName] ne "M6" || [$wire getDY] != $memory_width} continue
            set y0 [$wire yMin]
            set y1 [$wire yMax]
            set layer [$wire getTechLayer]
            set low [expr {max($low, $edge_clearance)}]
            set high [expr {min($high, $die_width - $edge_clearance)}]
            odb::dbSBox_destroy $wire
            lappend cut_rows [list $supply $y0 $y1]
            if {$low < $high} { odb::dbSBox_create $swire $layer $low $y0 $high $y1 STRIPE }
            incr trimmed
        }
    }
}
# pdngen put a block pin where each such strap met the edge; those pins go with the strap ends.
foreach row $cut_rows {
    lassign $row supply y0 y1
    foreach bterm [[$block findNet $supply] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] == $y0 && [$box yMax] == $y1} {
                    odb::dbBPin_destroy $bpin
                    incr trimmed
                    break
                }
            }
        }
    }
}
puts "SRAM straps, vias and pins trimmed at the edges: $trimmed"

# Bump array
# Each rail has a 16 um bump about every 40 um in x and y, over every seventh of its M9 straps, and the
# VSS bumps stand half a pitch above the VDD bumps. Each bump is a pin of its net on the strap under
# its middle. A pad spans three of its rail's straps, which it feeds over its length, so for the drop
# analysis it stands as three feed points 4 um apart on each of those straps.
set tech [ord::get_db_tech]
set sources [open $::env(SOURCES) w]
foreach supply {VDD VSS} start {20.0 40.0} {
    set straps {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]] \
                [ord::dbu_to_microns [expr {[$wire xMax] - [$wire xMin]}]]]
        }
    }
    set straps [lsort -real -index 0 -unique $straps]
    set net [$block findNet $supply]
    set port [$block findBTerm $supply]
    if {$port eq "NULL"} { set port [odb::dbBTerm_create $net $supply] }
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    set points {}
    for {set k 3} {$k < [llength $straps] - 1} {incr k 7} {
        lassign [lindex $straps $k] x bottom top width
        for {set y $start} {$y + 8.0 <= $top} {set y [expr {$y + 40.0}]} {
            if {$y - 8.0 < $bottom} continue
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin [$tech findLayer M9] {*}[lmap value [list [expr {$x - $width / 2}] [expr {$y - 8.0}] \
                [expr {$x + $width / 2}] [expr {$y + 8.0}]] { ord::microns_to_dbu $value }]
            $pin setPlacementStatus FIRM
            foreach strap [lrange $straps [expr {$k - 1}] [expr {$k + 1}]] {
                foreach along {-4.0 0.0 4.0} {
                    lappend points [format {["M9", %.3f, %.3f]} [lindex $strap 0] [expr {$y + $along}]]
                }
            }
        }
    }
    puts $sources "sources.$supply = \[[join $points {, }]\]"
}
close $sources
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUT)
