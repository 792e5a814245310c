# =============================================================================
# period.sdc : core clock period of the speed grade
# =============================================================================

# The layout is built for the 125 MHz grade. Each sign-off mode names its
# grade's period in CLK_PERIOD_NS, and every bound that counts in core clock
# periods follows it.
if {[info exists ::CLK_PERIOD_NS]} {
  set ::clk_period $::CLK_PERIOD_NS
} elseif {[info exists ::env(CLK_PERIOD_NS)]} {
  set ::clk_period $::env(CLK_PERIOD_NS)
} else {
  set ::clk_period 8.000
}
