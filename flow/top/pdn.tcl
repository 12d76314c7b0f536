# Power grid: M8 and M9 from the bumps, M7 down to the tiles and the SRAMs
source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(IN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Each rail has an M9 and an M8 strap every 25 um, under the bump array. The M7 straps every 10.8 um
# cross the tiles' M6 straps and the SRAM straps, and M5 and M6 carry the supply down to the cell rails
# of the band and the channels.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default 34 nm apart break the deck's 45 nm spacing, and stacked V8 cuts break its wire
# rules, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tile's grid ends in M6 straps; the top's M7 straps land on them.
define_pdn_grid -name tiles -macro -cells qrd_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supply pins are M4 straps across the macro, reached by M5 straps over it.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} \
    -voltage_domains CORE -halo {2.0 0.54 2.0 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Bump array
# Each rail has a bump every 50 um along every other of its M9 straps, VSS half a pitch above VDD.
# A bump feeds its strap over the 16 um of its pad, so it stands as five feed points for the drop
# analysis, written in the form of the sign-off configuration's power sources.
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set sources [open $::env(SOURCES) w]
foreach supply {VDD VSS} start {25.0 50.0} {
    set straps {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        }
    }
    set straps [lsort -real -unique $straps]
    set points {}
    foreach x [lmap {even odd} $straps { set even }] {
        for {set y $start} {$y + 8.0 < $die_height} {set y [expr {$y + 50.0}]} {
            foreach along {-7.2 -3.6 0.0 3.6 7.2} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $along}]]
            }
        }
    }
    puts $sources "sources.$supply = \[[join $points {, }]\]"
}
close $sources

write_db $::env(OUT)
