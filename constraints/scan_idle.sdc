# =============================================================================
# scan_idle.sdc : scan ports outside shift mode
# =============================================================================

# The scan inputs reach only scan data pins, which scan_en low deselects, and
# the scan outputs repeat the last register of each chain, which nothing
# samples outside shift mode. Both are bounded to the shift budgets only so
# that no port is left open.
set_max_delay 20.000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 20.000 -ignore_clock_latency -to   [get_ports {scan_out[*]}]
# Nothing is sampled through them, so there is no hold relation
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to   [get_ports {scan_out[*]}]
