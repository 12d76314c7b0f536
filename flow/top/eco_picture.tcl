# Picture of an ECO ($ECO, such as eco1) on the routed top: its new gates and flops and the nets routed again
# The pictures need the GUI, which ignores the exit code of a script, so an error exits here and
# leaves no picture behind for make to find.
if {[catch {
    source [file join [file dirname [info script]] .. common picture_layout.tcl]
    lassign [picture_read_layout] width height
    set block [ord::get_db_block]

    # New cells
    # A new gate is named ECO_g_*, and a new flop keeps the name that synthesis gives it, so it is
    # found as the driver of a new net (ECO_*).
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[string match $::env(ECO)_g_* [$inst getName]]} {
            dict set cells [$inst getName] $inst
        }
    }
    foreach net [$block getNets] {
        if {![string match $::env(ECO)_* [$net getName]]} {
            continue
        }
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                dict set cells [[$pin getInst] getName] [$pin getInst]
            }
        }
    }
    set flops [llength [lsearch -all -regexp [lmap inst [dict values $cells] {[$inst getMaster] getName}] {^SDF}]]

    # Nets routed again
    set nets [split [string trim [read [open $::env(NETS)]]] "\n"]
    foreach name $nets {
        if {[$block findNet $name] eq "NULL"} {
            error "no net $name in $::env(DEF)"
        }
    }
    puts "ECO cells [dict size $cells] ($flops flops), nets routed again [llength $nets]"

    # Dim layout
    picture_dim_layout

    # Nets, then the cells, each ringed to be seen at this scale
    foreach name $nets {
        gui::highlight_net $name $::env(NET_GROUP)
    }
    foreach {name inst} $cells {
        gui::highlight_inst $name $::env(CELL_GROUP)
        set box [$inst getBBox]
        gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            "\u25cb" center $::env(CELL_COLOUR) 12 ""
    }
    picture_macro_names $::env(NAME_COLOUR)

    # Close-up of the band that holds the cells, as wide in pixels as the whole view
    set margin [expr {28 * $::env(RESOLUTION)}]
    lassign $::env(ZOOM) left bottom right top
    save_image -resolution [expr {($right - $left) * $::env(RESOLUTION) / $width}] -area $::env(ZOOM) \
        $::env(ZOOM_IMAGE)
    set frames [open $::env(FRAMES) w]
    puts $frames [format "%.1f %.1f %.1f %.1f" [expr {$left / $::env(RESOLUTION)}] \
        [expr {($height + $margin - $top) / $::env(RESOLUTION)}] [expr {$right / $::env(RESOLUTION)}] \
        [expr {($height + $margin - $bottom) / $::env(RESOLUTION)}]]
    close $frames
    gui::add_label 0 [expr {-$margin / 2}] \
        [format "below: the framed close-up, x %.1f to %.1f um, y %.1f to %.1f um" $left $right $bottom $top] \
        "left center" white 14 ""

    # Title and key above the die
    set key_y [expr {$height + $margin / 2}]
    gui::add_label 0 $key_y "$::env(TITLE):" "left center" white 14 ""
    gui::add_label [expr {$width * 0.40}] $key_y \
        "\u25cb [dict size $cells] new cells ($flops flops)" "left center" $::env(CELL_COLOUR) 14 ""
    gui::add_label [expr {$width * 0.68}] $key_y \
        "[llength $nets] nets routed again" "left center" $::env(NET_COLOUR) 14 ""
    picture_save $width $height $margin
} message]} {
    puts stderr $message
    exit 1
}
exit
