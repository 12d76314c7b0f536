# Kit views at the slow and fast corners, for the stages behind the clock tree
# Setup binds at the slow corner and hold at the fast one, so both are timed and repaired together.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
define_corners SS FF
foreach lib $::env(SS_LIBS) {
    read_liberty -corner SS $lib
}
foreach lib $::env(FF_LIBS) {
    read_liberty -corner FF $lib
}
