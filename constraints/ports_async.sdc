# =============================================================================
# ports_async.sdc : bounds on the reset and interrupt pads
# =============================================================================

# rst_n has no clock at the board. It asserts every register asynchronously
# and is released through the reset synchronizers, so only its spread across
# the die is bounded, to one core clock period.
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports rst_n]
# Hold means nothing for a pad without a clock
set_false_path -hold -from [get_ports rst_n]

# irq is a level that the host reads without a clock, so only the path from
# its register to the pad is bounded, to one core clock period.
set_max_delay $::clk_period -ignore_clock_latency -to [get_ports irq]
# Hold means nothing for a pad without a clock
set_false_path -hold -to [get_ports irq]
