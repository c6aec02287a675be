# ----------------------------------------------------------------------------
# cm_chip_shift.sdc : scan shift and capture mode constraints
# ----------------------------------------------------------------------------

set test_period 50.0

# ----------------------------------------------------------------------------
# Test clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $test_period [get_ports clk_core]

# The readout clock mux passes clk_core in test mode, so clk_out forwards it
create_generated_clock -name clk_out -source [get_ports clk_core] -divide_by 1 [get_ports clk_out]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode high turns every test clock mux to clk_core and bypasses the
# divider and the reset synchronizers, so all registers share one clock.
# scan_en stays free, so that shift paths and capture paths between the
# functional domains are both timed.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Ideal clocks until the tree is built, propagated when the file is read again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Tester ports (clk_core)
# ----------------------------------------------------------------------------

set tester_budget [expr {0.2 * $test_period}]

# dbus_clk, tbus_clk and spi_sclk reach only the idle arms of the test clock
# muxes here, so they carry no budget.
set tester_inputs [get_ports {rst_n scan_en dbus_d[*] dbus_l1a dbus_bcr tbus_d[*] spi_cs_n spi_mosi}]
set_input_delay -clock clk_core -max $tester_budget $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs

set tester_outputs [get_ports {cand_d[*] ro_d ro_busy spi_miso seu_flag}]
set_output_delay -clock clk_core -max $tester_budget $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs
