# ----------------------------------------------------------------------------
# cm_chip_flow.sdc : layout constraints with the test inputs free
# ----------------------------------------------------------------------------

set core_period  6.2375
set bus_period   12.475
set sclk_period  100.0

# ----------------------------------------------------------------------------
# Core and readout clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]

# The readout clock is the divider register div_q seen through its test clock
# mux. It is defined on the mux output, not on the register, because the tree
# builder fails on a generated clock at a divider's own output.
create_generated_clock -name clk_rd -source [get_ports clk_core] -divide_by 2 \
    [get_pins u_core/u_clkrst/u_mux_rd/u_cell/X]

# Forwarded readout clock, the reference of every output but spi_miso
create_generated_clock -name clk_out -source [get_pins u_core/u_clkrst/u_mux_rd/u_cell/X] \
    -master_clock clk_rd -divide_by 1 [get_ports clk_out]

# ----------------------------------------------------------------------------
# Hit-bus and SPI clocks
# ----------------------------------------------------------------------------

create_clock -name dbus_clk -period $bus_period  [get_ports dbus_clk]
create_clock -name tbus_clk -period $bus_period  [get_ports tbus_clk]
create_clock -name spi_sclk -period $sclk_period [get_ports spi_sclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The test inputs are left free, unlike in either timing mode. Repair then
# sees the scan shift paths and, through the test clock muxes, the capture
# paths between the functional domains, which test mode clocks by clk_core.
# Their own tester budgets stand in the shift constraints only.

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
# Doublet bus (dbus_clk)
# ----------------------------------------------------------------------------

set dbus_inputs [get_ports {dbus_d[*] dbus_l1a dbus_bcr}]
set_input_delay -clock dbus_clk -max 5.6 $dbus_inputs
set_input_delay -clock dbus_clk -min 0.0 $dbus_inputs

# ----------------------------------------------------------------------------
# Triplet bus (tbus_clk)
# ----------------------------------------------------------------------------

set tbus_inputs [get_ports {tbus_d[*]}]
set_input_delay -clock tbus_clk -max 5.6 $tbus_inputs
set_input_delay -clock tbus_clk -min 0.0 $tbus_inputs

# ----------------------------------------------------------------------------
# Candidates, readout and status (clk_out)
# ----------------------------------------------------------------------------

set cand_outputs [get_ports {cand_d[*]}]
set_output_delay -clock clk_out -max 6.2 $cand_outputs
set_output_delay -clock clk_out -min 0.0 $cand_outputs

set status_outputs [get_ports {ro_d ro_busy seu_flag}]
set_output_delay -clock clk_out -max 5.0 $status_outputs
set_output_delay -clock clk_out -min 0.0 $status_outputs

# ----------------------------------------------------------------------------
# SPI (spi_sclk, mode 0)
# ----------------------------------------------------------------------------

set spi_budget [expr {0.45 * $sclk_period}]

# spi_cs_n also clears the frame state asynchronously. It moves only while
# spi_sclk is low, so its recovery and removal are timed against spi_sclk.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max $spi_budget $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs

set_output_delay -clock spi_sclk -max $spi_budget [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Chip reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous to every clock. It clears each domain at once and is
# released through the domain's own two-flop synchronizer (the SPI slave is
# idle then), so its delay from the pad is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]

# In scan the test reset muxes take rst_n straight to every register, and the
# tester may release it at the clock edge. Its removal is therefore checked
# against clk_core at the pin, in place of the functional hold cut.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between asynchronous clocks
# ----------------------------------------------------------------------------

# Gray write pointers, lock flags, drop_lock toggles and the registered capture
# reset request pass two-flop synchronizers, and the buffer entries are read
# one core cycle after the synchronized pointer shows them. Each path is
# bounded to one core period so that an entry is settled when read, and hold
# is not checked across.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks dbus_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks dbus_clk]
set_false_path -hold -from [get_clocks dbus_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks dbus_clk]

# Triplet capture pointers, lock flags and entries, as on the doublet bus
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tbus_clk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks tbus_clk]
set_false_path -hold -from [get_clocks tbus_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tbus_clk]

# SPI request and acknowledge toggles pass two-flop synchronizers, and the
# address, write data and read data are held registers that the far side
# loads only after the synchronized toggle. Bounded to one core period, with
# no hold check across.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]

# ----------------------------------------------------------------------------
# Test clocking of the port registers
# ----------------------------------------------------------------------------

# With test_mode free, clk_core also clocks the hit-bus and SPI registers
# through the test clock muxes, which puts their port paths against clk_core
# under the functional budgets. Setup there belongs to the shift constraints
# at 50 ns and is cut, while the tester's hold at the pin (min 0 against
# clk_core) is added, so that repair covers it.
set tester_inputs [get_ports {dbus_d[*] dbus_l1a dbus_bcr tbus_d[*] spi_cs_n spi_mosi}]
set_input_delay -clock clk_core -min 0.0 -add_delay $tester_inputs
set_false_path -setup -from $tester_inputs -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -to [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# With test_mode free, the scan output muxes put the last flop of each chain,
# which clk_core clocks, on cand_d. These are shift paths with the tester's
# budget at 50 ns, so they are cut from clk_core here. The candidate registers
# keep their functional budget against clk_out on clk_rd.
set_false_path -from [get_clocks clk_core] -to [get_ports {cand_d[*]}]

# scan_en is a tester input that may change at the clk_core edge. Its setup
# belongs to the shift constraints at 50 ns and is cut here, while its hold
# at the pin is added, so that repair covers the scan enable tree.
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
