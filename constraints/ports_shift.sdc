# =============================================================================
# ports_shift.sdc : scan chain port budgets
# =============================================================================

# Scan pads are timed from the edge of scan_clk at the clk pad, as in
# ports_func.sdc.
set_input_delay  -clock scan_clk -max 16.000 [get_ports {scan_in[*]}]
set_input_delay  -clock scan_clk -min  0.000 [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -max 20.000 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min  0.000 [get_ports {scan_out[*]}]

# Scan enable, changed by the tester between shift and capture
set_input_delay  -clock scan_clk -max 16.000 [get_ports scan_en]
set_input_delay  -clock scan_clk -min  4.000 [get_ports scan_en]
