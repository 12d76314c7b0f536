# Picture of a routed layout from its DEF, with a key of layers and an optional close-up
# The pictures need the GUI, which ignores the exit code of a script, so an error exits here and
# leaves no picture behind for make to find.
if {[catch {
    source [file join [file dirname [info script]] .. common picture_layout.tcl]
    lassign [picture_read_layout] width height
    set block [ord::get_db_block]

    # Supply straps cover every signal wire at this scale, so they stay hidden with the fill cells.
    foreach {control visible} {
        "Nets/Power" false "Nets/Ground" false "Instances/Physical/Fill cell" false
        "Misc/Instances/Names" false "Misc/Instances/Blockages" false "Misc/Scale bar" false
        "Shape Types/Pins" false "Shape Types/Pin Names" false
    } {
        gui::set_display_controls $control visible $visible
    }
    foreach {layer colour} $::env(LAYER_COLOURS) {
        gui::set_display_controls "Layers/$layer" color $colour
    }
    gui::fit

    # Close-up, as wide in pixels as the whole view and with its cell pins, framed in the whole view
    set margin [expr {28 * $::env(RESOLUTION)}]
    if {$::env(ZOOM) ne ""} {
        lassign $::env(ZOOM) left bottom right top
        set zoom_resolution [expr {($right - $left) * $::env(RESOLUTION) / $width}]
        save_image -resolution $zoom_resolution -area $::env(ZOOM) $::env(ZOOM_IMAGE)

        set frames [open $::env(FRAMES) w]
        set page_top [expr {$height + $margin}]
        puts $frames [format "%.1f %.1f %.1f %.1f" [expr {$left / $::env(RESOLUTION)}] \
            [expr {($page_top - $top) / $::env(RESOLUTION)}] [expr {$right / $::env(RESOLUTION)}] \
            [expr {($page_top - $bottom) / $::env(RESOLUTION)}]]
        close $frames
        gui::add_label 0 [expr {-$margin / 2}] \
            [format "below: the framed close-up, x %.1f to %.1f um, y %.1f to %.1f um" $left $right $bottom $top] \
            "left center" white 14 ""
    }
    gui::set_display_controls "Misc/Instances/Pins" visible false

    picture_macro_names white

    # Title and key of layers above the die
    set key_y [expr {$height + $margin / 2}]
    gui::add_label 0 $key_y $::env(TITLE) "left center" white 14 ""
    set x [expr {$width - 40 * $::env(RESOLUTION) * [llength $::env(KEY_LAYERS)]}]
    foreach layer $::env(KEY_LAYERS) {
        gui::add_label $x $key_y $layer "left center" [dict get $::env(LAYER_COLOURS) $layer] 14 ""
        set x [expr {$x + 40 * $::env(RESOLUTION)}]
    }
    picture_save $width $height $margin
} message]} {
    puts stderr $message
    exit 1
}
exit
