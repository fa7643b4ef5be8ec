source flow/load.tcl
read_db $::env(CHECK_DB)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(IDLE_NETLIST)
