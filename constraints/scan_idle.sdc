# =============================================================================
# scan_idle.sdc : scan ports outside shift mode
# =============================================================================

# The scan inputs reach only scan data pins, which scan_en low deselects, so
# they are bounded to the shift budget only so that no port is left open. The
# scan outputs need nothing here, because test mode low holds each of them at
# 0 through its gate.
set_max_delay 20.000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# Nothing is sampled through them, so there is no hold relation
set_false_path -hold -from [get_ports {scan_in[*]}]
