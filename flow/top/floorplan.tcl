# qrd_top floorplan: die, tile columns, SRAM groups, rows and taps
source $::env(FLOW_DIR)/common/read_kit.tcl
read_verilog $::env(NETLIST)
link_design qrd_top

proc instances_of {master_name {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    if {![dict size $found]} { error "no instance of $master_name matches $pattern" }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Blocks and sizes
set tiles [instances_of qrd_tile]
set snapshot_banks [instances_of fakeram_256x128]
set channel_buffer [instances_of fakeram7_128x64 *chan*]
set weight_buffer [instances_of fakeram7_128x64 *weight*]
set factor_banks [instances_of fakeram7_64x256]
set tile_count [llength $tiles]
set column [expr {$tile_count / 2}]
if {$tile_count % 2 || [llength $snapshot_banks] != 4 || [llength $factor_banks] != 2 ||
    [llength $channel_buffer] != 1 || [llength $weight_buffer] != 1} {
    error "expected an even number of tiles and eight SRAMs"
}
lassign [size_of qrd_tile] tile_width tile_height
lassign [size_of fakeram_256x128] snapshot_width snapshot_height
lassign [size_of fakeram7_128x64] buffer_width buffer_height
lassign [size_of fakeram7_64x256] factor_width factor_height

# Spacing
# x positions sit on a 0.432 um grid, a whole number of sites and of M5 pitches, so the tile pins stay
# on the top's M5 tracks. Stacked SRAMs sit on the M4 pitch of their pins. SRAMs side by side keep
# 19 um apart where their pins face each other: 15 um of rows, enough for taps, and a 2 um halo on
# either side. Banks that stand back to back keep only their two halos apart.
set x_grid 0.432
set y_grid 0.54
set m4_pitch 0.048
set channel 6.48
set centre_channel 9.5
set side_margin 5.0
set sram_gap 19.008
set back_gap 4.32
set stack_gap 1.08
set middle_logic 21.6
set turn_strip 10.8
set halo_x 2.0
set halo_y 1.08

# Die size
# Height: the band holds a snapshot bank with the channel buffer on it (84 + 1.08 + 21.6 um, and a little
# for the track grid), then come a channel, the tiles of one column with a channel under each, and the
# turn strip. With N = 12 and the 122.6 x 69.4 um tile that is 106.9 + 6 x (69.4 + 6.48) + 10.8 = 573 um.
# Width: the larger of the two tile columns with the centre channel (2 x (122.6 + 5) + 9.5 = 264.7 um)
# and the band, where the two pairs of snapshot banks with their channels (128.2), the middle logic
# (21.6), and the weight buffer with its channel and the factor banks (69.0) need 218.8 um.
set channel_buffer_y [snap [expr {$snapshot_height + $stack_gap}] $m4_pitch]
set factor_upper_y [snap [expr {$factor_height + $stack_gap}] $m4_pitch]
set band_height [snap [expr {max($channel_buffer_y + $buffer_height, $factor_upper_y + $factor_height)}] $y_grid]
set die_height [snap [expr {$band_height + $column * ($tile_height + $channel) + $turn_strip}] $y_grid]
set west_group [expr {4 * $snapshot_width + 2 * $sram_gap + $back_gap + $sram_gap}]
set east_group [expr {$buffer_width + $sram_gap + $factor_width}]
set die_width [snap [expr {max(2 * ($tile_width + $side_margin) + $centre_channel,
    $west_group + $middle_logic + $east_group)}] $x_grid]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM)/openRoad/make_tracks.tcl

# West group: snapshot banks and channel buffer
# The banks stand in two mirrored pairs, each pair's pins facing one shared channel, where the input
# stage's write path and the sequencer's read path for those banks are placed. The channel buffer
# stands on bank 0 and faces the first channel too.
set pair_width [expr {2 * $snapshot_width + $sram_gap}]
foreach k {0 1 2 3} {
    set pair [expr {$k / 2}]
    set x [expr {$pair * ($pair_width + $back_gap) + ($k % 2) * ($snapshot_width + $sram_gap)}]
    place_macro -macro_name [[lindex $snapshot_banks $k] getName] -location [list $x 0] \
        -orientation [expr {$k % 2 ? "R0" : "MY"}]
}
place_macro -macro_name [[lindex $channel_buffer 0] getName] -location [list 0 $channel_buffer_y] -orientation MY

# East group: factor banks and weight buffer
# The factor banks stand on the east edge with their pins to the west; the weight buffer faces them
# across one gap, where the output stage and the factor collector sit.
set factor_x [expr {$die_width - $factor_width}]
place_macro -macro_name [[lindex $factor_banks 0] getName] -location [list $factor_x 0] -orientation R0
place_macro -macro_name [[lindex $factor_banks 1] getName] -location [list $factor_x $factor_upper_y] -orientation R0
set weight_x [expr {floor(($factor_x - $sram_gap - $buffer_width) / $x_grid) * $x_grid}]
place_macro -macro_name [[lindex $weight_buffer 0] getName] -location [list $weight_x 0] -orientation MY

# Tile columns
# The chain climbs the west column from tile 0 and comes down the east column, whose tiles are mirrored
# about the x axis so that each south pin faces its partner across the channel.
set west_x [expr {floor(($die_width - 2 * $tile_width - $centre_channel) / 2 / $x_grid) * $x_grid}]
set east_x [snap [expr {$west_x + $tile_width + $centre_channel}] $x_grid]
for {set k 0} {$k < $tile_count} {incr k} {
    set west [expr {$k < $column}]
    set row [expr {$west ? $k : $tile_count - 1 - $k}]
    set y [snap [expr {$band_height + $channel + $row * ($tile_height + $channel)}] $y_grid]
    place_macro -macro_name [[lindex $tiles $k] getName] -location [list [expr {$west ? $west_x : $east_x}] $y] \
        -orientation [expr {$west ? "R0" : "MX"}]
}

set macros [concat $tiles $snapshot_banks $channel_buffer $weight_buffer $factor_banks]
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# Rows and taps
# Row pieces shorter than 14 um get no tap, so they are removed; this clears the centre channel and
# the margins beside the tile columns, which carry wires only.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# Summary
puts [format "die %.3f x %.3f um, band %.3f um, tile %.3f x %.3f um" $die_width $die_height $band_height \
    $tile_width $tile_height]
foreach inst $macros {
    set box [$inst getBBox]
    puts [format "%-40s %-16s %9.3f %9.3f %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getOrient]]
}

write_db $::env(OUT)
