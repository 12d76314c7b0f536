# qrd_top clock tree: trunk and branches to the tiles by hand, built trees for the band's registers
source $::env(FLOW_DIR)/top/read_views.tcl
read_db $::env(IN)
source $::env(FLOW_DIR)/common/place_setup.tcl

set block [ord::get_db_block]
set clock_net [$block findNet clk]

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

proc centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new clock cell at (x, y) on input_net, which takes over the loads and returns its output net.
# The net is named apart from the cell, because a parasitics file names a net's inner nodes as
# NET:N and a pin as CELL:PIN, and a reader takes the one for the other where the names agree.
set clock_cells {}
proc add_clock_buffer {name master x y input_net loads} {
    global block clock_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm Y] connect $net
    lappend clock_cells $inst
    return $net
}

# Sinks of the clock
set tile_pins {}
set memory_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "qrd_tile"} {
        lappend tile_pins $iterm
    } elseif {[$master isBlock]} {
        lappend memory_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
puts "clock sinks: [llength $tile_pins] tiles, [llength $memory_pins] SRAMs, [llength $gate_pins] clock gates,\
    [llength $register_pins] registers"

# The tree builder would put the SRAMs on one tree with the tiles and clock them far too early, so
# they are taken off here and get branches of their own below.
foreach iterm $memory_pins {
    $iterm disconnect
}

# Geometry
# Tile clock pins sit on the tile edge that faces a channel: the south edge in the west column and,
# mirrored, the north edge in the east one. Buffers go into that channel, on the centre line between
# the columns, where the channel's rows cross the central channel.
set channel_depth 3.0
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set west_edge 0
set east_edge $die_width
set branches {}
foreach iterm $tile_pins {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [centre [$iterm getBBox]] x y
    if {$x < $die_width / 2} {
        set west_edge [expr {max($west_edge, [ord::dbu_to_microns [$box xMax]])}]
    } else {
        set east_edge [expr {min($east_edge, [ord::dbu_to_microns [$box xMin]])}]
    }
    set into [expr {[$inst getOrient] eq "MX" ? $channel_depth : -$channel_depth}]
    lappend branches [list [expr {$y + $into}] $iterm]
}
set centre_x [expr {($west_edge + $east_edge) / 2}]
set channels {}
foreach branch [lsort -real -index 0 $branches] {
    lassign $branch y iterm
    if {[llength $channels] && $y - [lindex $channels end 0] < 5.0} {
        lset channels end 1 [concat [lindex $channels end 1] [list $iterm]]
    } else {
        lappend channels [list $y [list $iterm]]
    }
}
set middle [expr {([lindex $channels 0 0] + [lindex $channels end 0]) / 2}]
set tap [lindex [lsort -real -index 1 [lmap channel $channels {
    list [lsearch -exact $channels $channel] [expr {abs([lindex $channel 0] - $middle)}]
}]] 0 0]
set tap_y [lindex $channels $tap 0]
set rings [expr {max($tap, [llength $channels] - 1 - $tap)}]
puts [format "channels %d, tap in channel %d at %.2f um, %d rings" [llength $channels] $tap $tap_y $rings]

set root_pin [lindex [[$block findBTerm clk] getBPins] 0]
lassign [centre [$root_pin getBBox]] root_x root_y
set trunk_cell BUFx12f_ASAP7_75t_L

# Root
set root_net [add_clock_buffer clock_root $trunk_cell $root_x 1.0 $clock_net [concat $tile_pins $gate_pins $register_pins]]

# Trunk
# One buffer where each channel below the tap crosses the central channel, and more in the band so
# that no stage drives much over 80 um.
set stops {}
set band_top [lindex $channels 0 0]
set band_stages [expr {int(ceil(($band_top - 1.0) / 80.0))}]
for {set k 1} {$k < $band_stages} {incr k} {
    lappend stops [expr {1.0 + $k * ($band_top - 1.0) / $band_stages}]
}
for {set c 0} {$c <= $tap} {incr c} {
    lappend stops [lindex $channels $c 0]
}
set trunk_net [add_clock_buffer clock_trunk_0 $trunk_cell $centre_x [lindex $stops 0] $root_net $tile_pins]
for {set k 1} {$k < [llength $stops]} {incr k} {
    set trunk_net [add_clock_buffer clock_trunk_$k $trunk_cell $centre_x [lindex $stops $k] $trunk_net $tile_pins]
}

# Padding at the tap
# Channel ring r lies r channels from the tap. The outermost ring hangs on the tap buffer, and each
# ring nearer the tap hangs on one more buffer at the tap, which all nearer rings share, so that this
# padding stands in for the trunk stage that the nearer ring does not need. The tap's own channel
# shares the first ring's source, whose wire it does not have.
proc ring_pins {most} {
    global channels tap
    set pins {}
    foreach channel $channels {
        if {abs([lsearch -exact $channels $channel] - $tap) <= $most} {
            lappend pins {*}[lindex $channel 1]
        }
    }
    return $pins
}
set pad_net $trunk_net
for {set pad 1} {$pad < $rings} {incr pad} {
    set pad_net [add_clock_buffer clock_pad_$pad $trunk_cell $centre_x $tap_y $pad_net [ring_pins [expr {$rings - $pad}]]]
}

# Branches along the central channel
# A ring's branch to a channel has a buffer at each channel that it crosses on the way.
for {set c 0} {$c < [llength $channels]} {incr c} {
    set pins [lindex $channels $c 1]
    set step [expr {$c < $tap ? -1 : 1}]
    for {set crossing [expr {$tap + $step}]} {$crossing != $c && $c != $tap} {incr crossing $step} {
        add_clock_buffer clock_branch_${c}_$crossing $trunk_cell $centre_x [lindex $channels $crossing 0] \
            [[lindex $pins 0] getNet] $pins
    }
}

# Tile branches
# Each tile pin has its own driver at the crossing, so the last stage, across the channel to the
# middle of the tile's edge, is the same in both columns and for every tile.
foreach channel $channels {
    lassign $channel y pins
    foreach iterm $pins {
        set name clock_tile_[regsub -all {[^0-9]} [[$iterm getInst] getName] ""]
        add_clock_buffer $name $trunk_cell $centre_x $y [$iterm getNet] [list $iterm]
    }
}

# Register branch
# The band's registers sit next to the root but must be clocked with the tiles' flops, which lie a
# tile's own tree behind the tile pins. A chain of buffers at the middle of the band supplies that
# delay ahead of the built tree of the ungated registers. Each clock gate and each SRAM takes its
# clock from the start of the chain through buffers of its own, so that every group of registers
# can be brought to the same latency, because the tree builder leaves gated branches unbalanced.
proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre [[$iterm getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}
proc clock_loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}
lassign [centroid $register_pins] chain_x chain_y
# The chain and the branch buffers are LVT, so that the clock ECO after routing can move each of them
# either way by its threshold voltage alone, without touching a wire.
set chain_cell BUFx4_ASAP7_75t_L
set chain_nets [list $root_net]
for {set k 0} {$k < 4} {incr k} {
    # The first stage also drives every gate's and SRAM's branch across the band.
    set cell [expr {$k ? $chain_cell : "BUFx16f_ASAP7_75t_R"}]
    lappend chain_nets [add_clock_buffer clock_chain_$k $cell $chain_x $chain_y [lindex $chain_nets end] $register_pins]
}
set register_root [lindex $chain_nets end]

# Branches of the gates and SRAMs
# A branch is a name, the pins at its end and the registers whose clock it sets. A gate whose
# output also clocks further gates gets a buffer in front of its own registers, so that they can be
# delayed to meet the registers behind the inner gates.
set branches {}
set tree_nets [list $register_root]
foreach gate $gate_pins {
    set inst [$gate getInst]
    set name [regsub -all {\W+} [string map {.u_icg ""} [$inst getName]] _]
    set output [[$inst findITerm GCLK] getNet]
    set inner {}
    set registers {}
    foreach load [clock_loads $output] {
        if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
            lappend inner $load
        } else {
            lappend registers $load
        }
    }
    add_clock_buffer clock_${name}_feed $chain_cell {*}[centre [$inst getBBox]] [lindex $chain_nets 1] [list $gate]
    if {[llength $inner]} {
        foreach load $inner {
            set inner_output [[[$load getInst] findITerm GCLK] getNet]
            lappend tree_nets $inner_output
            lappend branches [list [[$load getInst] getName] {} [clock_loads $inner_output]]
        }
        set inner_registers [concat {*}[lmap load $inner { clock_loads [[[$load getInst] findITerm GCLK] getNet] }]]
        set direct [add_clock_buffer clock_${name}_direct $chain_cell {*}[centroid $registers] $output $registers]
        lappend tree_nets $direct
        lappend branches [list $name [list $gate] [concat $inner_registers $registers]]
        lappend branches [list ${name}_direct [list [[$block findInst clock_${name}_direct] findITerm A]] $registers \
            $inner_registers]
    } else {
        lappend tree_nets $output
        lappend branches [list $name [list $gate] $registers]
    }
}
set memory_count 0
foreach iterm $memory_pins {
    lassign [centre [$iterm getBBox]] x y
    add_clock_buffer clock_memory_$memory_count $chain_cell $x $y [lindex $chain_nets 1] [list $iterm]
    lappend branches [list memory_$memory_count [list $iterm] [list $iterm]]
    incr memory_count
}

# Legal places for the hand-placed cells before the trees are built around them
global_connect
detailed_placement
foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
}

# Built trees
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} -root_buf BUFx12_ASAP7_75t_R \
    -sink_clustering_size 24 -max_skew 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

source $::env(FLOW_DIR)/top/clock_arrival.tcl

# The timer's name of a pin, without the escapes of the database's names
proc pin_name {iterm} {
    string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc mean_of {latency iterms} {
    mean [lmap iterm $iterms {
        set pin [pin_name $iterm]
        expr {[dict exists $latency $pin] ? [dict get $latency $pin]
              : [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] SS]}
    }]
}
# Mean arrival of each group: the ungated registers and every branch
proc group_means {} {
    global branches register_pins
    set latency {}
    foreach clock {clk axi_clk} {
        dict for {pin time} [dict get [::clock_arrival::sinks $clock] SS] {
            dict set latency [get_full_name $pin] $time
        }
    }
    set means [dict create registers [mean_of $latency $register_pins]]
    foreach branch $branches {
        lassign $branch name ends registers reference
        dict set means $name [mean_of $latency $registers]
        if {[llength $reference]} {
            dict set means ${name}_reference [mean_of $latency $reference]
        }
    }
    return $means
}

# Register delay
# Every group is aimed at the tiles' flops: the tile pins' mean plus the mean latency of the tile's own
# flops, which the tile's views give. Buffers are added to the chain behind the branches' tap for the
# ungated registers, and at the end of each branch for the others, as many as the gap holds whole chain
# stages, twice over. The estimate of the wires is off by some 10 to 30 ps a group, which the clock ECO
# after routing takes out on extracted wires.
set target [expr {[mean [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == qrd_tile" *] -filter "name == clk"] {
    pin_arrival $pin SS
}]] + [tile_latency SS [tile_pin_slew]]}]
set stage [expr {([pin_arrival [get_pins clock_chain_3/Y] SS] - [pin_arrival [get_pins clock_chain_1/Y] SS]) / 2}]
set head [$block findInst clock_chain_1]
set added 0
for {set pass 0} {$pass < 2} {incr pass} {
    set means [group_means]
    for {set k [expr {round(($target - [dict get $means registers]) / $stage)}]} {$k > 0} {incr k -1} {
        lassign [$head getLocation] x y
        set name clock_chain_head_$added
        add_clock_buffer $name $chain_cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [lindex $chain_nets 1] \
            [list [$head findITerm A]]
        set head [$block findInst $name]
        incr added
    }
    foreach branch $branches {
        lassign $branch name ends registers reference
        if {![llength $ends]} continue
        set aim [expr {[llength $reference] ? [dict get $means ${name}_reference] : $target}]
        set count [expr {round(($aim - [dict get $means $name]) / $stage)}]
        for {set k 0} {$k < $count} {incr k} {
            add_clock_buffer clock_${name}_delay_[llength $clock_cells] $chain_cell {*}[centre [[lindex $ends 0] getBBox]] \
                [[lindex $ends 0] getNet] $ends
        }
    }
    estimate_parasitics -placement
}
set means [group_means]
puts [format "clock groups at SS: target %.1f ps, chain stage %.1f ps, %d buffers added to the chain" $target $stage $added]
dict for {name value} $means {
    puts [format "  %-40s %7.1f ps" $name $value]
}

estimate_parasitics -placement
detailed_placement
foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
}

# Hand-built cells and nets stay as they are through every later repair.
set_dont_touch [lmap inst $clock_cells { get_cells [$inst getName] }]
set_dont_touch [lmap inst $clock_cells { get_nets [[[$inst findITerm Y] getNet] getName] }]

# Constraints behind the tree
# The port budgets count from the mean clock arrival at the registers, which exists only now.
source $::env(FLOW_DIR)/common/place_setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/common/report_timing.tcl
source $::env(FLOW_DIR)/top/report_clock.tcl
write_db $::env(OUT)
