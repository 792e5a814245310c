# =============================================================================
# ports_tester.sdc : functional ports held by the tester in test modes
# =============================================================================

# The tester holds the functional inputs still in shift and capture, and
# nothing samples the functional outputs, which repeat registers of the chains.
# One shift period bounds both so that no port is left open.
set functional_inputs  [get_ports {link_in_data[*] link_in_frame spi_cs_n spi_mosi}]
set functional_outputs [get_ports {cmd_out_clk cmd_out_data[*] cmd_out_frame spi_miso}]
set_max_delay 40.000 -ignore_clock_latency -from $functional_inputs
set_max_delay 40.000 -ignore_clock_latency -to $functional_outputs
# No hold relation for ports that nothing samples in test modes
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs
