# Abstract and timing views of the tile, one corner per session
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Libraries of the one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}
read_db $::env(TILE_DB)
set tree $::env(TILE_CLOCK_TREE)

# Wires
# The routed tile is timed on extracted wires, and a placed one on estimated wires.
source $platform/setRC.tcl
if {$tree} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# Constraints without port drivers
# The driving cell on clk would be counted into every arc of the model (about 25 ps), which makes the
# tile look faster to the top than flat timing shows, so every set_driving_cell line is dropped here.
set source [open $::env(TILE_SDC)]
set text [read $source]
close $source
set kept [open $views/qrd_tile_views.sdc w]
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $kept $line }
}
close $kept
# Behind the tree the port budgets count from the registers' mean clock arrival, as in the flow.
set ::clock_tree_built $tree
read_sdc $views/qrd_tile_views.sdc
# One view serves both modes at the top, so scan enable and test mode are left free here and the
# scan paths keep their arcs.
unset_case_analysis [get_ports {scan_en test_mode}]
# The routed tile is timed through its tree; a placed tile has none yet, so its clock stays ideal.
if {$tree} {
    set_propagated_clock [all_clocks]
}

# Mean flop latency
# The top aims its own registers at the tile's flops, so it needs their mean latency behind the clock
# pin, which the timing model does not carry. It is 0 for a tile without a tree.
set name [string tolower $corner]
set latency [open $views/qrd_tile_latency_$name.txt w]
puts $latency [format %.2f [mean_clock_arrival clk]]
close $latency

# Views
write_timing_model -library_name qrd_tile_$name -cell_name qrd_tile $views/qrd_tile_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/qrd_tile.lef
}
