# =============================================================================
# shift.sdc : scan shift and scan enable at 25 MHz
# =============================================================================

set constraints [file dirname [info script]]

source $constraints/clocks_shift.sdc

# Shift mode
# test_mode high puts every register on the clk pad through the clock muxes
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that its change between shift and capture is timed
# here against scan_clk, together with the chains and the capture paths

source $constraints/board.sdc
source $constraints/derates.sdc
source $constraints/ports_shift.sdc
source $constraints/ports_async.sdc
source $constraints/ports_tester.sdc
