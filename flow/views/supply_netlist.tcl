# Final netlist of a level with VDD and VSS on every cell, fill and tap cells left out
read_db $::env(DB)
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER*} $::env(OUT)
