# ----------------------------------------------------------------------------
# synth.tcl : gatesyn script for the chip netlist
# ----------------------------------------------------------------------------

# Libraries
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)

# Design rules
# The triplicated registers must keep all three copies, and every register
# must keep its polarity so that equivalence pairs them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none
set_flatten_separator /

# Hierarchy
# Cells keep the path of their unit, so that layout scripts find them by
# name, while logic is still optimised over the unit borders.
set_keep_hierarchy -all -across

# Design
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)
read_sdc $::env(SYNTH_SDC)

# Synthesis
synthesize -effort $::env(SYNTH_EFFORT)
report_results
report_cell_usage
report_memories

# Netlist
write_netlist -flat -paths $::env(SYNTH_NETLIST)
