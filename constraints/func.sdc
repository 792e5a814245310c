# =============================================================================
# func.sdc : functional mode
# =============================================================================

set constraints [file dirname [info script]]

source $constraints/clocks_func.sdc

# Functional mode
# test_mode low puts the link and SPI registers back on their own clocks
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data inputs of the scan registers
set_case_analysis 0 [get_ports scan_en]

source $constraints/board.sdc
source $constraints/derates.sdc
source $constraints/ports_func.sdc
source $constraints/ports_async.sdc
source $constraints/crossings.sdc
source $constraints/scan_idle.sdc
