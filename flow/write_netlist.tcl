# ----------------------------------------------------------------------------
# write_netlist.tcl : gate netlist of a layout database
# ----------------------------------------------------------------------------

read_db $::env(LAYOUT_ODB)
write_verilog $::env(NETLIST)
