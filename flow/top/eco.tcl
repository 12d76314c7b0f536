# qrd_top clock ECO on the routed database: tile pins and register groups balanced on extracted wires
source $::env(FLOW_DIR)/top/read_views.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/place_setup.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/top/clock_arrival.tcl

set block [ord::get_db_block]

# Extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
set parasitics $::env(OUT_DIR)/extracted.spef
write_spef $parasitics
read_spef $parasitics

# Threshold voltage of a clock buffer
# The tile-pin drivers and the chain and branch buffers are LVT. RVT makes one slower and SLVT faster,
# on the same footprint and pins, so a swap changes no wire and needs no new routing.
proc flavours {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master "" stem
    lmap vt {R L SL} { string cat $stem _ASAP7_75t_ $vt }
}
# The hand-placed clock cells are dont_touch for the repairs, so each is freed for its swap only.
proc swap {inst master} {
    set cell [get_cells [$inst getName]]
    unset_dont_touch $cell
    replace_cell $cell [get_lib_cells */$master]
    set_dont_touch $cell
}

# Each buffer of a list set to the flavour that brings the group's mean arrival closest to its aim
proc balance {buffers measure aim} {
    set error [expr {[{*}$measure] - $aim}]
    foreach inst $buffers {
        set best [list [expr {abs($error)}] [[$inst getMaster] getName]]
        foreach master [flavours [[$inst getMaster] getName]] {
            swap $inst $master
            set trial [expr {[{*}$measure] - $aim}]
            if {abs($trial) < [lindex $best 0]} {
                set best [list [expr {abs($trial)}] $master]
            }
        }
        swap $inst [lindex $best 1]
        set error [expr {[{*}$measure] - $aim}]
    }
    return $error
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Tile pins
# Each tile pin has its own driver at the end of its branch, which is set towards the pins' mean.
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == qrd_tile" *] -filter "name == clk"]
proc tile_pin_mean {} {
    mean [lmap pin $::tile_pins { pin_arrival $pin SS }]
}
set before [lmap pin $tile_pins { pin_arrival $pin SS }]
set pin_aim [mean $before]
foreach pin $tile_pins {
    set driver [$block findInst clock_tile_[regsub -all {[^0-9]} [get_full_name [get_cells -of_objects $pin]] ""]]
    balance [list $driver] [list pin_arrival $pin SS] $pin_aim
}
set after [lmap pin $tile_pins { pin_arrival $pin SS }]
puts [format "tile pins at SS: spread %.1f ps before, %.1f ps after, mean %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::min {*}$before]}] \
    [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}] [mean $after]]

# Register groups
# A group is the sinks behind one chain of hand-placed clock buffers: the chain heads and stages of the
# ungated registers, or the feed and delay buffers of a clock gate's or an SRAM's branch. Outer groups
# come first, since a gate's branch also moves the direct branch behind it.
set target [expr {[tile_pin_mean] + [tile_latency SS [tile_pin_slew]]}]
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set outputs {}
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend outputs $out }
        }
        set gate [string match ICG* [$master getName]]
        if {[$master isBlock] || ![llength $outputs] || ([$master isSequential] && !$gate)} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            foreach out $outputs {
                lappend found {*}[sinks_below [$out getNet]]
            }
        }
    }
    return $found
}
# A register on the AXI clock has that clock's arrival, which counts from the root too.
proc sink_arrival {pin} {
    if {[catch {pin_arrival $pin SS clk} time]} {
        set time [pin_arrival $pin SS axi_clk]
    }
    return $time
}
proc group_mean {pins} {
    mean [lmap pin $pins { sink_arrival [get_pins $pin] }]
}
proc inputs_of {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend names [[$iterm getInst] getName] }
    }
    return $names
}
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clock_(.+)_feed$} $name -> branch] && ![regexp {^clock_(.+_direct|memory_\d+)$} $name -> branch]} continue
    set chain [list $inst]
    set net [[$inst findITerm Y] getNet]
    while {[llength [set next [inputs_of $net]]] == 1 && [regexp {^clock_.+_delay_\d+$} [lindex $next 0]]} {
        set inst [$block findInst [lindex $next 0]]
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    lappend groups [list $branch $chain [sinks_below $net]]
}
set chain {}
foreach inst [$block getInsts] {
    if {[regexp {^clock_chain_(head_\d+|[1-9])$} [$inst getName]]} { lappend chain $inst }
}
lappend groups [list registers $chain [sinks_below [[[$block findInst clock_chain_3] findITerm Y] getNet]]]
set groups [lsort -command {apply {{a b} { expr {[llength [lindex $b 2]] - [llength [lindex $a 2]]} }}} $groups]

set report [open $::env(OUT_DIR)/clock_groups.txt w]
puts $report [format "target at SS %.1f ps (tile pins %.1f ps with a %.1f ps edge, tile flops %.1f ps behind them)" \
    $target [tile_pin_mean] [tile_pin_slew] [tile_latency SS [tile_pin_slew]]]
puts $report [format "%-40s %6s %7s %9s %9s" group sinks buffers before after]
foreach group $groups {
    lassign $group name buffers pins
    set before [expr {[group_mean $pins] - $target}]
    set after [balance $buffers [list group_mean $pins] $target]
    puts $report [format "%-40s %6d %7d %+9.1f %+9.1f" $name [llength $pins] [llength $buffers] $before $after]
}
close $report

set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} { incr swapped }
}
puts "clock ECO: $swapped hand-placed clock buffers swapped"

write_db $::env(OUT)
source $::env(FLOW_DIR)/common/report_timing.tcl
source $::env(FLOW_DIR)/top/report_clock.tcl
