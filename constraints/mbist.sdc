# =============================================================================
# mbist.sdc : memory self-test at speed on clk
# =============================================================================

# The test controller selects the SRAM test ports by a register, not a pad,
# so the constraints are those of functional mode and both ports stay timed.

set constraints [file dirname [info script]]

source $constraints/clocks_func.sdc

# Memory test mode
# test_mode low keeps the link and SPI registers on their own clocks, because
# the test is started and read over SPI
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data inputs of the scan registers
set_case_analysis 0 [get_ports scan_en]

source $constraints/board.sdc
source $constraints/derates.sdc
source $constraints/ports_func.sdc
source $constraints/ports_async.sdc
source $constraints/crossings.sdc
source $constraints/scan_idle.sdc
