# =============================================================================
# shift.sdc : scan shift at 25 MHz
# =============================================================================

set constraints [file dirname [info script]]

source $constraints/clocks_shift.sdc

# Shift mode
# test_mode high puts every register on the clk pad through the clock muxes
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan inputs of the scan registers
set_case_analysis 1 [get_ports scan_en]

source $constraints/board.sdc
source $constraints/derates.sdc
source $constraints/ports_shift.sdc
source $constraints/ports_async.sdc
source $constraints/ports_tester.sdc
