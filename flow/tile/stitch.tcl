# qrd_tile scan chains, stitched by location after the first placement
# Each of the eight chains takes the flops of one vertical strip of the tile. A chain enters at its
# scan_in pin on the south edge, snakes north through its strip in bands a few rows high, and
# leaves at its scan_out pin straight above. The flops have QN only, so every chain inverts.
source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(IN)
source $::env(FLOW_DIR)/common/place_setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_x {name} {
    upvar block block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

# A new buffer beside a port, so that every port that switches has one.
proc port_buffer {name x y} {
    upvar block block
    set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[centre $inst] $inst]
    }
}
set chains [lsort -dictionary [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name]} continue
    set name
}]]
set count [llength $chains]

# Strips of equal flop count, west to east, and bands of eight rows, south to north.
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {double([llength $flops]) / $count}]
set band [expr {int(8 * 0.270 * $dbu)}]

for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $flops [expr {int(round($i * $per_chain))}] [expr {int(round(($i + 1) * $per_chain)) - 1}]]
    # The first band starts next to the scan_in pin and the last band ends next to scan_out.
    set scan_in [lindex $chains $i]
    set scan_out [string map {scan_in scan_out} $scan_in]
    set x [pin_x $scan_in]
    set rows [lmap flop $strip { expr {[lindex $flop 1] / $band} }]
    set first_row [tcl::mathfunc::min {*}$rows]
    set last_row [tcl::mathfunc::max {*}$rows]
    set order {}
    foreach flop $strip {
        lassign $flop flop_x y inst
        set row [expr {$y / $band}]
        if {$row == $first_row} {
            set along [expr {abs($flop_x - $x)}]
        } elseif {$row == $last_row} {
            set along [expr {-abs($flop_x - $x)}]
        } else {
            set along [expr {$row % 2 ? -$flop_x : $flop_x}]
        }
        lappend order [list $row $along $inst]
    }
    set order [lmap entry [lsort -integer -index 1 $order] { set entry }]
    set order [lmap entry [lsort -integer -index 0 $order] { lindex $entry 2 }]

    # Chain input: scan_in pin, its buffer, the first flop
    set buffer [port_buffer "scan_input_buffer$i" $x [[$block getCoreArea] yMin]]
    [$buffer findITerm A] connect [[$block findBTerm $scan_in] getNet]
    set net [odb::dbNet_create $block "scan_chain${i}_0"]
    [$buffer findITerm Y] connect $net
    [[lindex $order 0] findITerm SI] connect $net

    # Flop to flop
    for {set k 1} {$k < [llength $order]} {incr k} {
        set from [[lindex $order [expr {$k - 1}]] findITerm QN]
        if {[$from getNet] eq "NULL"} {
            $from connect [odb::dbNet_create $block "scan_chain${i}_$k"]
        }
        [[lindex $order $k] findITerm SI] connect [$from getNet]
    }

    # Chain output: the last flop, a buffer, the scan_out pin, in place of the tie that held it low
    set out_net [[$block findBTerm $scan_out] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set tie_net $out_net
    set top_row [expr {[[$block getCoreArea] yMax] - int(0.270 * $dbu)}]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set tie_net [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        $buffer setLocation $x $top_row
    } else {
        set buffer [port_buffer "scan_output_buffer$i" $x $top_row]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { $iterm disconnect }
        }
        [$buffer findITerm Y] connect $out_net
    }
    set last [[lindex $order end] findITerm QN]
    if {[$last getNet] eq "NULL"} {
        $last connect [odb::dbNet_create $block "scan_chain${i}_end"]
    }
    [$buffer findITerm A] connect [$last getNet]
    foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIELO* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    if {$tie_net ne $out_net && [llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
    puts "scan: chain $i from $scan_in to $scan_out, [llength $order] flops"
}

# Chain trace
# Each chain is followed from its scan_in pin to its scan_out pin through buffers and scan inputs,
# and together the chains must hold every flop once.
proc next_scan_input {net scan_out} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    }
    foreach iterm $loads {
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set bterms [[$output getNet] getBTerms]
        if {[llength $loads] == 1 || ([llength $bterms] && [[lindex $bterms 0] getName] eq $scan_out)} {
            return $iterm
        }
    }
    return ""
}
set traced 0
foreach scan_in $chains {
    set scan_out [string map {scan_in scan_out} $scan_in]
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    while {[set load [next_scan_input $net $scan_out]] ne ""} {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$load getMTerm] getName] ne "SI"} { error "$scan_in reaches [$inst getName] at a data pin" }
            incr length
            set net [[$inst findITerm QN] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm Y] getNet]
        } else {
            error "$scan_in runs into [$inst getName] ($master)"
        }
        if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq $scan_out} break
    }
    if {[$net getBTerms] eq "" || [[lindex [$net getBTerms] 0] getName] ne $scan_out} {
        error "$scan_in does not reach $scan_out"
    }
    incr traced $length
}
if {$traced != [llength $flops]} { error "the chains hold $traced of [llength $flops] flops" }

# Legal placement, with the new buffers on the supplies
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

source $::env(FLOW_DIR)/common/report_timing.tcl
write_db $::env(OUT)
write_def $::env(DEF)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
