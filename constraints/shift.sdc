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

# Functional ports during shift
# The tester holds the functional inputs still while the chains shift, and
# nothing samples the functional outputs, which repeat registers of the chains.
# One shift period bounds both so that no port is left open.
set functional_inputs  [get_ports {link_in_data[*] link_in_frame spi_cs_n spi_mosi}]
set functional_outputs [get_ports {cmd_out_clk cmd_out_data[*] cmd_out_frame spi_miso}]
set_max_delay 40.000 -ignore_clock_latency -from $functional_inputs
set_max_delay 40.000 -ignore_clock_latency -to $functional_outputs
# No hold relation for ports that nothing samples during shift
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
