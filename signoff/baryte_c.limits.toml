# baryte_c.limits.toml: the specification's limits for Baryte-TRK-C, the compact derivative of the Baryte-TRK chip

kind = "block"
kit = "ihp-sg13g2"

# Planned size: the function of Baryte-TRK at SURVIVORS = 4, whose first synthesis
# gave 43,518 cells with buffers and ties
cells = 43500

[limits]
# 2% per rail at 1.25 times the burst power; static drop is linear in current, so 2 / 1.25 at the burst power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Power and drop are taken over the all-windows burst of the workload run
[power]
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# Corners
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

# Clocks
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["link_clk", "cmd_clk"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "spi_clk"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# Correlator link in, at the pin of its forwarded clock
[[timing.port]]
name = ["link_in_data", "link_in_frame"]
modes = ["func", "mbist"]
input_ns = [2.0, 9.0]
against = "pin"

# Command link out, at the pin of its forwarded clock
[[timing.port]]
name = ["cmd_out_data", "cmd_out_frame"]
modes = ["func", "mbist"]
output_ns = [0.0, 11.0]
load_ff = 10000
against = "pin"

# SPI register port
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "mbist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 50.0]

# Scan shift
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 20.0]

# Board drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Burst of all 32 windows closing in one frame, in clk cycles
[[goal]]
figure = "bench_burst_cycles"
max = 11760

# Pad-limited outline around a core at 53% utilization: 24 west pads of 80 um with
# 25 gaps of at least 1 um between corner cells 320 um from the die edge, 2,590 um
[[goal]]
figure = "die_area_um2"
max = 6708100
