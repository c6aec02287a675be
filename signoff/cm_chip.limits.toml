# ----------------------------------------------------------------------------
# cm_chip.limits.toml : the specification's limits for the chip
# ----------------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells

# Setup at slow 1.08 V 125 C with OCV; hold at fast as well.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # TopMetal1 and TopMetal2 carry the grid

[decks]
density = true                     # seal ring and fill

[timing]
max_delay_ns = 6.2375              # no crossing or asynchronous input bound beyond one core period

# Functional mode: core clock from a pad, readout clock divided by 2,
# forwarded output clock, two hit-bus clocks and SPI SCLK.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.2375                 # 160.32 MHz
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk_rd"
modes = ["func"]
period_ns = 12.475                 # clk_core / 2
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk_out"
modes = ["func"]
period_ns = 12.475                 # forwarded from clk_rd
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "dbus_clk"
modes = ["func"]
period_ns = 12.475                 # 80.16 MHz doublet bus
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "tbus_clk"
modes = ["func"]
period_ns = 12.475                 # 80.16 MHz triplet bus
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 100                    # 10 MHz at most
uncertainty_ns = [0.05, 0.19]

# Scan shift mode: every register shifts on clk_core at 20 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50
uncertainty_ns = [0.05, 0.19]

# Port budgets, against the clock edge at its pin.
[[timing.port]]
name = "dbus_*"                    # doublet data, L1A and BCR to dbus_clk
modes = ["func"]
input_ns = [5.6, 5.6]
against = "pin"

[[timing.port]]
name = "tbus_*"                    # triplet data to tbus_clk
modes = ["func"]
input_ns = [5.6, 5.6]
against = "pin"

[[timing.port]]
name = "cand_*"                    # candidate beats to clk_out
modes = ["func"]
output_ns = [0.0, 6.2]
against = "pin"

[[timing.port]]
name = "ro_*"                      # readout line and BUSY to clk_out
modes = ["func"]
output_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = "seu_flag"
modes = ["func"]
output_ns = [0.0, 5.0]
against = "pin"

[[timing.port]]
name = "spi_*"                     # 45% of SCLK, both directions
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
against = "pin"

[[timing.port]]
name = "*"                         # tester budgets in scan shift
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]
against = "pin"

[[timing.port]]
name = "*"                         # board driver and load, every mode
driver = "sg13g2_buf_8"
load_ff = 10000

# Throughput: one crossing every four core cycles.
[[goal]]
figure = "bench_crossing_cycles"
max = 4

# Hit capture to first candidate beat, at zero alignment.
[[goal]]
figure = "bench_latency_cycles"
max = 20

# The same latency for every event of a run.
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Die outline fixed at RTL freeze: a square of 2,322 um, set by the 84-pad
# ring, which exceeds the 2,307 um that 56% core utilization gives.
[[goal]]
figure = "die_area_um2"
max = 5391684
