# NETLISTS
# Fill cells hold neither devices nor signal pins. The antenna diodes stay in
# both netlists, because the parasitics and the layout's devices include them.
read_db $::env(ODB_FILE)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(POWER_NETLIST_FILE)
