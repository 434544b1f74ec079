read_db $::env(ODB_FILE)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(NETLIST_FILE)
