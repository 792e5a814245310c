# =============================================================================
# flow.sdc : layout constraints covering functional and shift modes
# =============================================================================

# test_mode and scan_en stay free here, so that one layout run repairs the
# functional clocks and the shift clock together. The sign-off modes hold
# test_mode by case analysis, and scan_en in every mode but shift.

set constraints [file dirname [info script]]

source $constraints/clocks_func.sdc
source $constraints/clocks_shift.sdc

# Clock relations
# clk and scan_clk are two periods of the one clk pad and never run together
set_clock_groups -physically_exclusive \
  -group [get_clocks clk] -group [get_clocks scan_clk]
# The test clock muxes give the link and SPI registers either their own clock
# or scan_clk, never both at once
set_clock_groups -logically_exclusive \
  -group [get_clocks scan_clk] -group [get_clocks {link_clk cmd_clk spi_clk}]

# Test clock muxes, found by name because repair may resize their cells
set test_clock_pins [get_pins {u_core.u_clock_ctrl.u_link_mux.u_cell/A1 u_core.u_clock_ctrl.u_spi_mux.u_cell/A1}]
# The muxes pass the clk pad only with test_mode high, where scan_clk stands
# for it, so clk stops at their test inputs
set_sense -type clock -stop_propagation -clocks [get_clocks clk] $test_clock_pins

source $constraints/board.sdc
source $constraints/derates.sdc
source $constraints/ports_func.sdc
source $constraints/ports_shift.sdc
source $constraints/ports_async.sdc
source $constraints/crossings.sdc

# Forwarded clock pad in shift mode
# scan_clk leaves on cmd_out_clk through the link clock mux, as data that
# nothing samples. One shift period bounds it.
set_max_delay 40.000 -ignore_clock_latency -to [get_ports cmd_out_clk]
