# =============================================================================
# capture.sdc : scan capture on the shift clock
# =============================================================================

set constraints [file dirname [info script]]

source $constraints/clocks_shift.sdc

# Capture mode
# test_mode high puts every register on the clk pad through the clock muxes,
# so the link, SPI and core registers share scan_clk and the paths across the
# FIFOs and the SPI holding words are timed for setup and hold
set_case_analysis 1 [get_ports test_mode]
# scan_en low selects the functional data inputs of the scan registers
set_case_analysis 0 [get_ports scan_en]

source $constraints/board.sdc
source $constraints/derates.sdc
source $constraints/ports_async.sdc
source $constraints/ports_tester.sdc
source $constraints/scan_idle.sdc

# Scan outputs in capture
# The last register of each chain reaches its scan output pad, which the
# tester does not strobe until the next shift, so one shift period bounds it
set_max_delay 40.000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
