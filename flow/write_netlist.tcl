# Netlist of a placed or routed database, scan chains included

read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
