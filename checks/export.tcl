# Placed or routed layout of the latest stage as DEF and netlist, for the open timer
source $::env(FLOW_DIR)/common/read_kit.tcl
read_db $::env(IN)
write_def $::env(DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
