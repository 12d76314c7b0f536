# qrd_top global and detailed routing, with timing repair on the global routes
source $::env(FLOW_DIR)/top/read_views.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/place_setup.tcl
set_propagated_clock [all_clocks]

# Pins clear of the supply straps
# The pins are placed before the power grid, so a pin can land on an M5 or M6 strap at the die edge,
# which the router can't mend. Such a pin moves along its edge a track at a time until it clears
# every strap and every other pin by twice the layer's spacing.
set block [ord::get_db_block]
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set shapes {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            dict lappend shapes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
proc pin_boxes {layer_name skip} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            if {$bpin eq $skip} continue
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $found
}
set moved 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {![dict exists $shapes $name]} continue
        set margin [expr {2 * [$layer getSpacing]}]
        set upright [expr {[$layer getDirection] eq "VERTICAL"}]
        set pitch [expr {$upright ? [$layer getPitchX] : [$layer getPitchY]}]
        set others [pin_boxes $name $bpin]
        set start [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set found ""
        for {set step 0} {$step < 40 && $found eq ""} {incr step} {
            foreach sign {1 -1} {
                set shift [expr {$sign * $step * $pitch}]
                lassign $start x0 y0 x1 y1
                set trial [expr {$upright ? [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
                                           : [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]}]
                lassign $trial tx0 ty0 tx1 ty1
                set zone [list [expr {$tx0 - $margin}] [expr {$ty0 - $margin}] [expr {$tx1 + $margin}] [expr {$ty1 + $margin}]]
                set clear 1
                foreach shape [concat [dict get $shapes $name] $others] {
                    if {[overlaps $zone $shape]} { set clear 0; break }
                }
                if {$clear} { set found $trial; break }
            }
        }
        if {$found eq ""} { error "no free track for pin [$bterm getName] on $name" }
        if {$found ne $start} {
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $layer {*}$found
            incr moved
            puts "pin [$bterm getName] moved off the $name strap by [ord::dbu_to_microns [expr {[lindex $found 0] - [lindex $start 0] + [lindex $found 1] - [lindex $start 1]}]] um"
        }
    }
}
puts "pins moved off supply straps: $moved"

# Global route
# The router stops here on any overflow, so that detailed routing starts only from clean guides.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(CONGESTION) -verbose

# Repair on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 12
detailed_placement
check_placement
# The repair moved and added cells, so the whole design is routed again, on the same terms.
global_route -congestion_report_file $::env(CONGESTION) -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Detailed route
# M8 and M9 carry the supply only, so signal and clock wires end on M7. Wires start on M2, as the
# global routes do: an M1 piece across a cell's short pin arm covers the V0 below it (V0.M1.AUX.3),
# which the cells' abstracts do not show the router.
detailed_route -output_drc $::env(DRC) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $::env(OUT)
write_def $::env(DEF_OUT)

# Timing on extracted wires
# The timer takes the extracted values only once they are read back from the SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
set parasitics [file rootname $::env(DEF_OUT)].spef
write_spef $parasitics
read_spef $parasitics
source $::env(FLOW_DIR)/common/report_routed.tcl
source $::env(FLOW_DIR)/top/report_clock.tcl
