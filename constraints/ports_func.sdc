# =============================================================================
# ports_func.sdc : link, command and SPI port budgets
# =============================================================================

# Every signal port sits behind a pad, so its budget counts from the edge of
# the named clock at that clock's own pad and the delays carry no -reference_pin.

# Correlator link in
set link_inputs [get_ports {link_in_data[*] link_in_frame}]
set_input_delay -clock link_clk -max 9.000 $link_inputs
set_input_delay -clock link_clk -min 2.000 $link_inputs

# Command link out, captured on the next rising edge of cmd_out_clk
set command_outputs [get_ports {cmd_out_data[*] cmd_out_frame}]
set_output_delay -clock cmd_clk -max 11.000 $command_outputs
set_output_delay -clock cmd_clk -min  0.000 $command_outputs

# SPI register port, spi_miso launched and sampled on rising edges. spi_cs_n
# keeps the host's budget on spi_clk, although only its synchronizer on clk
# samples it (crossings.sdc).
set ::spi_input_max 45.000
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay  -clock spi_clk -max $::spi_input_max $spi_inputs
set_input_delay  -clock spi_clk -min  0.000 $spi_inputs
set_output_delay -clock spi_clk -max 50.000 [get_ports spi_miso]
set_output_delay -clock spi_clk -min  0.000 [get_ports spi_miso]

