# Floorplan and scan targets of a placed level, read from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

# Beam count, and with it the tile count, from the RTL's parameter file
set params [open $::env(PARAMS)]
if {![regexp {`define\s+QRD_N\s+(\d+)} [read $params] -> ::beams]} { error "$::env(PARAMS) defines no QRD_N" }
close $params
set ::half [expr {$::beams / 2}]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Results
# An item that stops on an error fails with the error as its reason, so a missing object or file
# never reads as a pass.
set report [open $::env(REPORT) w]
set results {}

proc result {status name figure {reason ""}} {
    set line "$status $name"
    if {$figure ne ""} { append line " $figure" }
    if {$reason ne ""} { append line " ($reason)" }
    puts $line
    puts $::report $line
    lappend ::results [list $status $name $reason]
}

proc item {name body} {
    if {[catch {uplevel #0 $body} message]} {
        result FAIL $name - "could not be evaluated: [lindex [split $message \n] 0]"
    }
}

# Limits
# The routing layers come from the locked limits of the level.
proc limit {key} {
    set section ""
    set file [open $::env(LIMITS)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
        if {$section eq "routing" && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $line -> value]} {
            close $file
            return $value
        }
    }
    close $file
    error "no routing.$key in $::env(LIMITS)"
}

proc layer {name} {
    set found [$::tech findLayer $name]
    if {$found eq "NULL" || [$found getRoutingLevel] == 0} { error "no routing layer $name" }
    return $found
}

# Highest layer of the flow's signal and clock ranges, such as M2-M6
proc flow_top_layer {} {
    set level 0
    foreach variable {SIGNAL_LAYERS CLOCK_LAYERS} {
        if {![info exists ::env($variable)] || ![regexp {^(\w+)-(\w+)$} $::env($variable) -> low high]} {
            error "the flow's $variable is not given as LOW-HIGH"
        }
        set level [expr {max($level, [[layer $high] getRoutingLevel])}]
    }
    [$::tech findRoutingLayer $level] getName
}

# Cells
proc is_register {master} {
    regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]
}

proc is_scan_flop {master} {
    expr {[is_register $master] && [$master findMTerm SI] ne "NULL"}
}

proc is_physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# A single-input, single-output cell that a chain can pass through
proc is_repeater {master} {
    if {[$master isBlock] || [is_register $master]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
            default { return 0 }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Pins
proc pin_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    return $boxes
}

proc pin_side {bterm} {
    set sides {}
    foreach box [pin_boxes $bterm] {
        if {[$box yMin] <= [$::die yMin]} { lappend sides south }
        if {[$box yMax] >= [$::die yMax]} { lappend sides north }
        if {[$box xMin] <= [$::die xMin]} { lappend sides west }
        if {[$box xMax] >= [$::die xMax]} { lappend sides east }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] == 0} { return inside }
    if {[llength $sides] > 1} { return [join $sides +] }
    return $sides
}

proc signal_ports {} {
    lmap bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }
}

proc ports_matching {pattern} {
    set found [lmap bterm [signal_ports] {
        if {![string match $pattern [$bterm getName]]} continue
        set bterm
    }]
    if {[llength $found] == 0} { error "no port matches $pattern" }
    return $found
}

proc port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    if {[llength [pin_boxes $bterm]] == 0} { error "port $name has no pin" }
    return $bterm
}

# Every pattern names at least one port, and every signal port is named by some pattern.
proc check_sides {sides} {
    set wrong {}
    set checked 0
    set seen [dict create]
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            foreach bterm [ports_matching [string map {[ \\[ ] \\]} $pattern]] {
                set name [$bterm getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                incr checked
                if {[llength [pin_boxes $bterm]] == 0} {
                    lappend wrong "$name has no pin"
                } elseif {[set found [pin_side $bterm]] ne $side} {
                    lappend wrong "$name $found, not $side"
                }
            }
        }
    }
    foreach bterm [signal_ports] {
        if {![dict exists $seen [$bterm getName]]} { lappend wrong "[$bterm getName] has no assigned side" }
    }
    set figure "$checked ports"
    if {[llength $wrong]} {
        result FAIL pin_sides $figure "[llength $wrong] misplaced: [join [lrange $wrong 0 4] {, }]"
    } else {
        result PASS pin_sides $figure
    }
}

proc check_signal_pin_layers {limit_layer} {
    set level [[layer $limit_layer] getRoutingLevel]
    set above {}
    set highest 0
    foreach bterm [signal_ports] {
        foreach box [pin_boxes $bterm] {
            set pin_level [[$box getTechLayer] getRoutingLevel]
            set highest [expr {max($highest, $pin_level)}]
            if {$pin_level > $level} { lappend above "[$bterm getName] [[$box getTechLayer] getName]" }
        }
    }
    return [list $highest $above]
}

proc check_routing_layers {} {
    set limit_layer [limit top_layer]
    set flow_layer [flow_top_layer]
    lassign [check_signal_pin_layers $limit_layer] highest above
    set figure "$flow_layer, pins up to [[$::tech findRoutingLayer $highest] getName]"
    set source "from the flow's SIGNAL_LAYERS $::env(SIGNAL_LAYERS) and CLOCK_LAYERS $::env(CLOCK_LAYERS)"
    if {$flow_layer ne $limit_layer} {
        result FAIL routing_layers $figure "the flow routes up to $flow_layer, the limit is $limit_layer, $source"
    } elseif {[llength $above]} {
        result FAIL routing_layers $figure "signal pins above $limit_layer: [join [lrange $above 0 4] {, }]"
    } else {
        result PASS routing_layers $figure $source
    }
}

# Supply wires and pins by layer
proc supply_layers {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    set wires {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} { dict incr wires [[$wire getTechLayer] getName] }
        }
    }
    set pins {}
    set bterm [$::block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach box [pin_boxes $bterm] {
            dict incr pins [[$box getTechLayer] getName]
        }
    }
    list $wires $pins
}

# Scan chains
# From a net, the chain goes on through repeaters to the next stop: a scan input of a flop, a
# chain input pin of a macro, or a scan output port. More than one stop is a fork.
proc chain_stops {net macro_inputs {depth 0}} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend stops [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[string match $macro_inputs $pin]} { lappend stops [list macro $iterm] }
        } elseif {[is_scan_flop $master] && $pin eq "SI"} {
            lappend stops [list flop $iterm]
        } elseif {$depth < 64 && [is_repeater $master]} {
            foreach next [output_nets $inst] {
                lappend stops {*}[chain_stops $next $macro_inputs [expr {$depth + 1}]]
            }
        }
    }
    return $stops
}

# Follows a chain from a net to the port named end, passing through a macro from an input pin to
# the output pin that its name maps to; returns the flops and the macro pins passed in order.
proc trace_chain {net end {macro_input ""} {macro_map {}}} {
    set flops 0
    set macros {}
    set steps 0
    while {1} {
        set stops [chain_stops $net $macro_input]
        if {[llength $stops] == 0} { error "the chain stops at net [$net getName]" }
        if {[llength $stops] > 1} { error "the chain forks at net [$net getName]" }
        lassign [lindex $stops 0] kind object
        switch $kind {
            port {
                if {[$object getName] ne $end} { error "the chain reaches [$object getName], not $end" }
                return [list $flops $macros]
            }
            flop {
                incr flops
                set outputs [output_nets [$object getInst]]
                if {[llength $outputs] != 1} { error "flop [[$object getInst] getName] has no single output" }
                set net [lindex $outputs 0]
            }
            macro {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                lappend macros [list $inst $pin]
                set next [$inst findITerm [string map $macro_map $pin]]
                if {$next eq "NULL" || [$next getNet] eq "NULL"} { error "[$inst getName] has no net on the partner of $pin" }
                set net [$next getNet]
            }
        }
        if {[incr steps] > 1000000} { error "the chain does not end" }
    }
}

proc scan_ports {} {
    set inputs [lsort -dictionary [lmap bterm [ports_matching {scan_in\[*\]}] { $bterm getName }]]
    set outputs [lmap bterm [ports_matching {scan_out\[*\]}] { $bterm getName }]
    foreach name $inputs {
        set partner [string map {scan_in scan_out} $name]
        if {$partner ni $outputs} { error "$name has no partner $partner" }
    }
    return $inputs
}

# Chains that have begun: a scan input port that reaches any stop other than its own port.
proc stitched_chains {inputs macro_input} {
    set begun 0
    foreach name $inputs {
        set net [[port $name] getNet]
        if {$net ne "NULL" && [llength [chain_stops $net $macro_input]]} { incr begun }
    }
    return $begun
}

# Tile
proc check_tile {} {
    item utilisation {
        # Cell area over the rows' area. Port, scan and repair buffers and tie cells count; taps,
        # fillers and decaps do not.
        set core 0.0
        foreach row [$::block getRows] {
            set box [$row getBBox]
            set core [expr {$core + double([$box dx]) * [$box dy]}]
        }
        if {$core == 0.0} { error "no rows" }
        set area 0.0
        set counted 0
        set unplaced 0
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [is_physical $master]} continue
            if {![$inst isPlaced]} { incr unplaced; continue }
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            incr counted
        }
        set share [expr {100.0 * $area / $core}]
        set scale [expr {double($::dbu) * $::dbu}]
        set figure [format "%.1f%% (%d cells, %.1f um2 of %.1f um2 of rows, taps, fillers and decaps excluded)" \
            $share $counted [expr {$area / $scale}] [expr {$core / $scale}]]
        if {$unplaced} {
            result FAIL utilisation $figure "$unplaced cells are not placed"
        } elseif {$share < 55.0 || $share > 65.0} {
            result FAIL utilisation $figure "outside 55 to 65%"
        } else {
            result PASS utilisation $figure
        }
    }

    item pin_sides {
        check_sides {
            south {dn_in_* up_out_* scan_in[*] clk rst_n scan_en test_mode}
            north {dn_out_* up_in_* scan_out[*]}
        }
    }

    item pin_matching {
        # Partners share the layer and the x of one track.
        set wrong {}
        set pairs 0
        set layers {}
        foreach pattern {dn_in_* up_out_* {scan_in\[*\]}} {
            foreach bterm [ports_matching $pattern] {
                set name [$bterm getName]
                set partner [port [string map {dn_in_ dn_out_ up_out_ up_in_ scan_in scan_out} $name]]
                set south [lindex [pin_boxes [port $name]] 0]
                set north [lindex [pin_boxes $partner] 0]
                set layer [$south getTechLayer]
                set x [expr {([$south xMin] + [$south xMax]) / 2}]
                set partner_x [expr {([$north xMin] + [$north xMax]) / 2}]
                set grid [$::block findTrackGrid $layer]
                if {$grid eq "NULL"} { error "no track grid on [$layer getName]" }
                incr pairs
                dict incr layers [$layer getName]
                if {[$north getTechLayer] ne $layer} {
                    lappend wrong "$name on [$layer getName], [$partner getName] on [[$north getTechLayer] getName]"
                } elseif {$x != $partner_x} {
                    lappend wrong "$name at x [um $x], [$partner getName] at x [um $partner_x]"
                } elseif {$x ni [$grid getGridX]} {
                    lappend wrong "$name at x [um $x] is off the [$layer getName] tracks"
                }
            }
        }
        set figure "$pairs pairs on [join [dict keys $layers] {, }]"
        if {[llength $wrong]} {
            result FAIL pin_matching $figure "[llength $wrong] unmatched: [join [lrange $wrong 0 4] {, }]"
        } else {
            result PASS pin_matching $figure
        }
    }

    item clock_pin {
        set box [lindex [pin_boxes [port clk]] 0]
        set middle [expr {([$::die xMin] + [$::die xMax]) / 2.0}]
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]
        set figure "[um $offset] um from the middle of the south edge"
        if {[pin_side [port clk]] ne "south"} {
            result FAIL clock_pin $figure "clk is on the [pin_side [port clk]] edge"
        } elseif {$offset > 1.0 * $::dbu} {
            result FAIL clock_pin $figure "more than 1 um"
        } else {
            result PASS clock_pin $figure
        }
    }

    item routing_layers { check_routing_layers }

    item supply_pins {
        set supply_layer [limit top_supply_layer]
        set level [[layer $supply_layer] getRoutingLevel]
        set wrong {}
        set figure {}
        foreach supply {VDD VSS} {
            lassign [supply_layers $supply] wires pins
            lappend figure "$supply [tcl::mathop::+ 0 {*}[dict values $pins]] pins"
            if {[dict size $pins] == 0} { lappend wrong "$supply has no pin" }
            dict for {name count} $pins {
                if {$name ne $supply_layer} { lappend wrong "$count $supply pins on $name" }
            }
            dict for {name count} $wires {
                if {[[layer $name] getRoutingLevel] > $level} { lappend wrong "$supply has $count wires on $name" }
            }
        }
        set figure "[join $figure {, }] on $supply_layer"
        if {[llength $wrong]} {
            result FAIL supply_pins $figure [join $wrong {, }]
        } else {
            result PASS supply_pins $figure
        }
    }

    item scan_chains {
        set inputs [scan_ports]
        set registers 0
        set plain 0
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {![is_register $master]} continue
            incr registers
            if {![is_scan_flop $master]} { incr plain }
        }
        if {[stitched_chains $inputs *] == 0} {
            result SKIP scan_chains "" "not stitched yet: no scan input port drives a scan flop"
        } else {
            set lengths {}
            set broken {}
            foreach name $inputs {
                if {[catch {trace_chain [[port $name] getNet] [string map {scan_in scan_out} $name]} traced]} {
                    lappend broken "$name: $traced"
                    lappend lengths 0
                } else {
                    lappend lengths [lindex $traced 0]
                }
            }
            set total [tcl::mathop::+ {*}$lengths]
            set figure [format "%d chains, %d of %d registers, %d to %d per chain" [llength $inputs] $total \
                $registers [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
            if {[llength $broken]} {
                result FAIL scan_chains $figure [join [lrange $broken 0 2] {, }]
            } elseif {[llength $inputs] != 8} {
                result FAIL scan_chains $figure "the tile must have 8 chains"
            } elseif {$plain} {
                result FAIL scan_chains $figure "$plain registers have no scan input"
            } elseif {$total != $registers} {
                result FAIL scan_chains $figure "the chains hold [expr {$registers - $total}] registers too few"
            } else {
                result PASS scan_chains $figure
            }
        }
    }
}

# Top
proc block_instances {master_name} {
    lsort -dictionary -index 0 [lmap inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        list [$inst getName] $inst
    }]
}

# Tiles by their index in the array, from the instance name (g_tile[k].u_tile)
proc tiles {} {
    set found [dict create]
    foreach entry [block_instances qrd_tile] {
        lassign $entry name inst
        if {![regexp {\[(\d+)\\?\]} $name -> index]} { error "tile $name has no index" }
        dict set found $index $inst
    }
    if {[dict size $found] != $::beams} { error "[dict size $found] tiles, not $::beams" }
    for {set k 0} {$k < $::beams} {incr k} {
        if {![dict exists $found $k]} { error "no tile $k" }
    }
    return $found
}

proc macros {} {
    lmap inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }
}

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The macro edge that its signal pins lie on, from the placed pin shapes
proc pin_edge {inst} {
    set box [$inst getBBox]
    set votes [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [centre_of [$iterm getBBox]] x y
        set distance [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distance] 0]
        dict incr votes $nearest
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}

# Median position of the standard cells on the macro's point-to-point signal nets. Wide nets
# (clock, resets, ties, shared enables) say nothing about where the macro's own logic is.
proc logic_position {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK} || [regexp -nocase {^clk} [$mterm getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 5} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
            lassign [centre_of [$cell getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { error "no placed logic on the pins of [$inst getName]" }
    set middle [expr {[llength $xs] / 2}]
    list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]
}

proc check_top {} {
    item tile_columns {
        # The west column climbs from tile 0 in R0; the east column comes down from tile N/2 in MX.
        set tiles [tiles]
        set wrong {}
        set column_x [dict create]
        foreach {column first orient direction} [list west 0 R0 1 east $::half MX -1] {
            set x [[[dict get $tiles $first] getBBox] xMin]
            dict set column_x $column $x
            for {set k $first} {$k < $first + $::half} {incr k} {
                set inst [dict get $tiles $k]
                set box [$inst getBBox]
                if {[$inst getOrient] ne $orient} { lappend wrong "tile $k is [$inst getOrient], not $orient" }
                if {[$box xMin] < [$::die xMin] || [$box yMin] < [$::die yMin] || [$box xMax] > [$::die xMax]
                    || [$box yMax] > [$::die yMax]} {
                    lappend wrong "tile $k lies outside the die"
                }
                if {[[$inst getBBox] xMin] != $x} { lappend wrong "tile $k is out of the $column column" }
                if {$k > $first} {
                    set below [expr {[[$inst getBBox] yMin] - [[[dict get $tiles [expr {$k - 1}]] getBBox] yMin]}]
                    if {$below * $direction <= 0} { lappend wrong "tile $k is not [expr {$direction > 0 ? "above" : "below"}] tile [expr {$k - 1}]" }
                }
            }
        }
        if {[dict get $column_x west] >= [dict get $column_x east]} { lappend wrong "tile 0 is not in the west column" }
        set figure "west x [um [dict get $column_x west]] um, east x [um [dict get $column_x east]] um"
        if {[llength $wrong]} {
            result FAIL tile_columns $figure [join [lrange $wrong 0 4] {, }]
        } else {
            result PASS tile_columns $figure
        }
    }

    item tile_order {
        # The down chain runs from tile k to tile k+1, through repeaters at most.
        set tiles [tiles]
        set wrong {}
        for {set k 0} {$k < $::beams - 1} {incr k} {
            set iterm [[dict get $tiles $k] findITerm dn_out_valid]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "tile $k has no dn_out_valid net" }
            set next [lmap stop [chain_stops [$iterm getNet] dn_in_valid] { [lindex $stop 1] getInst }]
            if {$next ne [list [dict get $tiles [expr {$k + 1}]]]} {
                lappend wrong "tile $k feeds [join [lmap inst $next { $inst getName }] {, }]"
            }
        }
        if {[llength $wrong]} {
            result FAIL tile_order "" [join [lrange $wrong 0 4] {, }]
        } else {
            result PASS tile_order "tile 0 to tile [expr {$::beams - 1}] on dn_out_valid"
        }
    }

    item tile_channels {
        set tiles [tiles]
        set widest 0
        set wrong {}
        foreach {first last} [list 0 [expr {$::half - 1}] $::half [expr {$::beams - 1}]] {
            set boxes {}
            for {set k $first} {$k <= $last} {incr k} {
                set box [[dict get $tiles $k] getBBox]
                lappend boxes [list [$box yMin] [$box yMax] $k]
            }
            set boxes [lsort -integer -index 0 $boxes]
            for {set i 1} {$i < [llength $boxes]} {incr i} {
                lassign [lindex $boxes [expr {$i - 1}]] low_min low_max low_k
                lassign [lindex $boxes $i] high_min high_max high_k
                set gap [expr {$high_min - $low_max}]
                set widest [expr {max($widest, $gap)}]
                if {$gap < 0} { lappend wrong "tiles $low_k and $high_k overlap" }
                if {$gap > 10 * $::dbu} { lappend wrong "[um $gap] um between tiles $low_k and $high_k" }
            }
        }
        set west [[dict get $tiles 0] getBBox]
        set east [[dict get $tiles [expr {$::beams - 1}]] getBBox]
        set centre [expr {[$east xMin] - [$west xMax]}]
        if {$centre < 0} { lappend wrong "the columns overlap" }
        if {$centre > 10 * $::dbu} { lappend wrong "[um $centre] um between the columns" }
        set figure "[um $widest] um between tiles, [um $centre] um between the columns"
        if {[llength $wrong]} {
            result FAIL tile_channels $figure "limit 10 um: [join [lrange $wrong 0 4] {, }]"
        } else {
            result PASS tile_channels $figure
        }
    }

    item sram_band {
        set tiles [tiles]
        set tile_bottom [tcl::mathfunc::min {*}[lmap inst [dict values $tiles] { [$inst getBBox] yMin }]]
        set wrong {}
        set band_top 0
        foreach {master count} {fakeram_256x128 4 fakeram7_128x64 2 fakeram7_64x256 2} {
            set found [block_instances $master]
            if {[llength $found] != $count} { lappend wrong "[llength $found] $master, not $count" }
            foreach entry $found {
                lassign $entry name inst
                set box [$inst getBBox]
                set band_top [expr {max($band_top, [$box yMax])}]
                if {![$inst isPlaced]} { lappend wrong "$name is not placed" }
                if {[$box xMin] < [$::die xMin] || [$box yMin] < [$::die yMin] || [$box xMax] > [$::die xMax]
                    || [$box yMax] > [$::die yMax]} {
                    lappend wrong "$name lies outside the die"
                }
                if {[$box yMax] > $tile_bottom} { lappend wrong "$name reaches above the lowest tile" }
            }
        }
        set figure "8 SRAMs up to [um $band_top] um, tiles from [um $tile_bottom] um"
        if {[llength $wrong]} {
            result FAIL sram_band $figure [join [lrange $wrong 0 4] {, }]
        } else {
            result PASS sram_band $figure
        }
    }

    item sram_pins {
        # The pin edge comes from the placed pin shapes, so the orientation is taken into account.
        # The logic on those pins must lie on the pin side of the macro's centre line.
        set wrong {}
        set facing {}
        foreach master {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
            foreach entry [block_instances $master] {
                lassign $entry name inst
                lassign [centre_of [$inst getBBox]] centre_x centre_y
                set edge [pin_edge $inst]
                lassign [logic_position $inst] x y
                set ahead [dict get [dict create west [expr {$centre_x - $x}] east [expr {$x - $centre_x}] \
                    south [expr {$centre_y - $y}] north [expr {$y - $centre_y}]] $edge]
                lappend facing "$name [$inst getOrient] $edge"
                if {$ahead <= 0} {
                    lappend wrong "$name faces $edge ([$inst getOrient]) with its logic [um [expr {-$ahead}]] um behind its centre"
                }
            }
        }
        set figure [join $facing {, }]
        if {[llength $wrong]} {
            result FAIL sram_pins $figure [join [lrange $wrong 0 4] {, }]
        } else {
            result PASS sram_pins $figure
        }
    }

    item keepouts {
        # No standard cell within the flow's keep-out (x and y, in um) of a macro outline.
        lassign $::env(KEEPOUT) halo_x halo_y
        if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
            error "the flow's keep-out is not given"
        }
        set dx [expr {int(round($halo_x * $::dbu))}]
        set dy [expr {int(round($halo_y * $::dbu))}]
        set cells {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        }
        set wrong {}
        set inside 0
        set macros [macros]
        foreach macro $macros {
            set box [$macro getBBox]
            set x0 [expr {[$box xMin] - $dx}]
            set y0 [expr {[$box yMin] - $dy}]
            set x1 [expr {[$box xMax] + $dx}]
            set y1 [expr {[$box yMax] + $dy}]
            foreach cell $cells {
                lassign $cell cx0 cy0 cx1 cy1 cell_name
                if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
                    incr inside
                    lappend wrong "$cell_name by [$macro getName]"
                }
            }
        }
        set figure "$inside cells within $halo_x x $halo_y um of [llength $macros] macros"
        if {[llength $macros] == 0} { error "no macros" }
        if {$inside} {
            result FAIL keepouts $figure [join [lrange $wrong 0 4] {, }]
        } else {
            result PASS keepouts $figure
        }
    }

    item pin_sides {
        check_sides {
            west {snap_* chan_*}
            east {out_*}
            south {s_axi_* irq clk rst_n axi_rst_n scan_* test_mode}
        }
    }

    item routing_layers { check_routing_layers }

    item power_layers {
        # Both supplies have straps on the two top layers and nothing above the supply limit.
        set supply_layer [limit top_supply_layer]
        set level [[layer $supply_layer] getRoutingLevel]
        set power_layers [list [[$::tech findRoutingLayer [expr {$level - 1}]] getName] $supply_layer]
        set wrong {}
        set straps {}
        foreach supply {VDD VSS} {
            lassign [supply_layers $supply] wires pins
            foreach name $power_layers {
                if {![dict exists $wires $name]} {
                    lappend wrong "$supply has no straps on $name"
                } else {
                    lappend straps "$supply [dict get $wires $name] on $name"
                }
            }
            dict for {name count} $wires {
                if {[[layer $name] getRoutingLevel] > $level} { lappend wrong "$supply has $count wires on $name" }
            }
        }
        set figure "straps [join $straps {, }]"
        if {[llength $wrong]} {
            result FAIL power_layers $figure [join $wrong {, }]
        } else {
            result PASS power_layers $figure
        }
    }

    item scan_chains {
        # Chain c enters at scan_in[c], passes chain c of tiles 0 to N-1 in turn, and leaves at scan_out[c].
        set inputs [scan_ports]
        set tiles [tiles]
        set order [lmap k [lsort -integer [dict keys $tiles]] { dict get $tiles $k }]
        if {[stitched_chains $inputs {scan_in\[*\]}] == 0} {
            result SKIP scan_chains "" "not stitched yet: no scan input port reaches a tile or a scan flop"
        } else {
            set wrong {}
            set top_flops {}
            foreach name $inputs {
                if {[catch {trace_chain [[port $name] getNet] [string map {scan_in scan_out} $name] {scan_in\[*\]} \
                        {scan_in scan_out}} traced]} {
                    lappend wrong "$name: $traced"
                    continue
                }
                lassign $traced flops passed
                lappend top_flops $flops
                set chain_order [lmap step $passed { lindex $step 0 }]
                set pins [lsort -unique [lmap step $passed { lindex $step 1 }]]
                if {$chain_order ne $order} { lappend wrong "$name passes [llength $passed] tiles out of order" }
                if {$pins ne [list $name]} { lappend wrong "$name passes tile chains [join $pins {, }]" }
            }
            set figure "[llength $inputs] chains through $::beams tiles"
            if {[llength $inputs] != 8} {
                result FAIL scan_chains $figure "the top must have 8 chains"
            } elseif {[llength $wrong]} {
                result FAIL scan_chains $figure [join [lrange $wrong 0 4] {, }]
            } else {
                result PASS scan_chains $figure
            }
            set ::top_flops_on_chains [tcl::mathop::+ {*}$top_flops]
        }
    }

    item scan_top_segment {
        # The top's own registers join the ends of the chains.
        set registers 0
        set plain 0
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {![is_register $master]} continue
            incr registers
            if {![is_scan_flop $master]} { incr plain }
        }
        if {![info exists ::top_flops_on_chains]} {
            result SKIP scan_top_segment "" "the chains through the tiles are not stitched yet"
        } elseif {$::top_flops_on_chains == 0 && $registers > 0} {
            result SKIP scan_top_segment "" "not stitched yet: none of the top's $registers registers is on a chain"
        } elseif {$plain || $::top_flops_on_chains != $registers} {
            result FAIL scan_top_segment "$::top_flops_on_chains of $registers registers" "registers off the chains"
        } else {
            result PASS scan_top_segment "$registers registers"
        }
    }
}

puts $report "floorplan checks of $design from $::env(DEF)"
switch $design {
    qrd_tile { check_tile }
    qrd_top { check_top }
    default { result FAIL design - "no floorplan targets for $design" }
}

# Waivers
# A skipped item fails unless the waiver list names it with a reason (lines of level, item, reason).
# ALLOW_SKIP=1 lets skipped items pass, for a flow that has not reached them yet.
set waived [dict create]
if {[info exists ::env(WAIVERS)] && $::env(WAIVERS) ne ""} {
    set file [open $::env(WAIVERS)]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^(\S+)\s+(\S+)\s+(\S.*)$} $line -> level name reason]} {
            result FAIL waivers - "a waiver without a reason: $line"
            continue
        }
        dict set waived "$level $name" $reason
    }
    close $file
}
set allow_skip [expr {[info exists ::env(ALLOW_SKIP)] && $::env(ALLOW_SKIP) eq "1"}]

set failed 0
foreach entry $results {
    lassign $entry status name reason
    switch $status {
        FAIL { incr failed }
        SKIP {
            if {[dict exists $waived "$design $name"]} {
                set note "SKIP $name waived: [dict get $waived "$design $name"]"
            } elseif {$allow_skip} {
                set note "SKIP $name allowed by ALLOW_SKIP"
            } else {
                set note "SKIP $name is not waived, so it fails"
                incr failed
            }
            puts $note
            puts $report $note
        }
    }
}
set summary [expr {$failed ? "FLOORPLAN FAIL $design ($failed items)" : "FLOORPLAN PASS $design"}]
puts $summary
puts $report $summary
close $report
exit [expr {$failed ? 1 : 0}]
