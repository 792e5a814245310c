# =============================================================================
# clocks_func.sdc : core, link and SPI clocks
# =============================================================================

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock
set constraints [file dirname [info script]]
source $constraints/period.sdc
create_clock -name clk -period $::clk_period [get_ports clk]

# Correlator link and forwarded command clock
create_clock -name link_clk -period 20.000 [get_ports link_in_clk]

# The core drives cmd_out_clk from the root of the link clock tree, so the
# command link is timed against the clock as it leaves its own pad.
create_generated_clock -name cmd_clk \
  -source [get_ports link_in_clk] -master_clock link_clk -divide_by 1 \
  [get_ports cmd_out_clk]

# SPI clock
create_clock -name spi_clk -period 100.000 [get_ports spi_sclk]

# Margins
set_clock_uncertainty -setup 0.260 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
