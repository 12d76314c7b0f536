# Picture of the top's clock tree, from the clk port to the clock pins of the tiles and SRAMs
# The pictures need the GUI, which ignores the exit code of a script, so an error exits here and
# leaves no picture behind for make to find.
if {[catch {
    source [file join [file dirname [info script]] .. common picture_layout.tcl]
    lassign [picture_read_layout] width height
    set block [ord::get_db_block]

    # Clock nets
    # The DEF marks only the nets that the tree builder made as clock nets, so the tree is traced
    # from the port instead: through every cell but a register, up to registers and macros. The
    # AXI clock gate's output is such an unmarked net.
    set registers {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}
    set port [$block findBTerm $::env(CLOCK_PORT)]
    if {$port eq "NULL"} {
        error "no port $::env(CLOCK_PORT) in $::env(DEF)"
    }
    set clock_nets [dict create]
    set tree_cells [dict create]
    set macro_pins {}
    set register_pins 0
    set pending [list [$port getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $clock_nets [$net getName]]} {
            continue
        }
        dict set clock_nets [$net getName] [$net getSigType]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                lappend macro_pins $pin
            } elseif {[regexp $registers [$master getName]]} {
                incr register_pins
            } else {
                dict set tree_cells [$inst getName] [$master getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    set gates [llength [lsearch -all -regexp [dict values $tree_cells] {^ICG}]]
    set unmarked [llength [lsearch -all -exact [dict values $clock_nets] SIGNAL]]
    set tile_pins 0
    foreach pin $macro_pins {
        if {[[[$pin getInst] getMaster] getName] eq $::env(TILE_MASTER)} {
            incr tile_pins
        }
    }
    set memory_pins [expr {[llength $macro_pins] - $tile_pins}]
    puts "clock nets [dict size $clock_nets] ($unmarked not marked as clock in the DEF),\
          cells [dict size $tree_cells] ($gates clock gates), tile clock pins $tile_pins,\
          SRAM clock pins $memory_pins, register clock pins $register_pins"

    # Dim layout
    picture_dim_layout

    # Tree and its ends
    foreach net [dict keys $clock_nets] {
        gui::highlight_net $net $::env(NET_GROUP)
    }
    foreach pin $macro_pins {
        set box [$pin getBBox]
        gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            "\u25c6" center $::env(PIN_COLOUR) 18 ""
    }
    set margin [expr {28 * $::env(RESOLUTION)}]
    set box [$port getBBox]
    set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    gui::add_label $port_x [ord::dbu_to_microns [$box yMax]] "\u25c6" center white 18 ""
    gui::add_label $port_x [expr {-$margin / 2}] "port $::env(CLOCK_PORT)" center white 14 ""

    picture_macro_names $::env(NAME_COLOUR)

    # Title and key above the die
    set key_y [expr {$height + $margin / 2}]
    gui::add_label 0 $key_y "$::env(TITLE):" "left center" white 14 ""
    gui::add_label [expr {$width * 0.30}] $key_y \
        "[dict size $clock_nets] clock nets to $register_pins registers" "left center" $::env(NET_COLOUR) 14 ""
    gui::add_label [expr {$width * 0.64}] $key_y \
        "\u25c6 clock pins: $tile_pins tiles, $memory_pins SRAMs" "left center" $::env(PIN_COLOUR) 14 ""
    picture_save $width $height $margin
} message]} {
    puts stderr $message
    exit 1
}
exit
