# ------------------------------------------------------------------
# placed_netlist.tcl    Verilog netlist of a laypnr database
# ------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
