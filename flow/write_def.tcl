# Stage DEF and netlist

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog -remove_cells {TAPCELL*} [file rootname $::env(DEF_FILE)].v
