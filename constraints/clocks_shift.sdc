# =============================================================================
# clocks_shift.sdc : scan shift clock on the core clock pad
# =============================================================================

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock period, for the bounds on the asynchronous pads
set constraints [file dirname [info script]]
source $constraints/period.sdc

# Shift clock, 25 MHz
create_clock -name scan_clk -period 40.000 -add [get_ports clk]

# Margins
set_clock_uncertainty -setup 0.260 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

if {$::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}
