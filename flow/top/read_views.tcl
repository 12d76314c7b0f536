# Kit, tile and SRAM views at the slow and fast corners, for the top's stages behind the clock tree
source $::env(FLOW_DIR)/common/read_corners.tcl

# The tile has a view for each corner; the SRAMs have a typical view only, which serves both.
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach corner {SS FF} {
    read_liberty -corner $corner [string map [list _ss.lib _[string tolower $corner].lib] $::env(TILE_LIB)]
    foreach lib $::env(MEMORY_LIBS) {
        read_liberty -corner $corner $lib
    }
}
