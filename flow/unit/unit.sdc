# =============================================================================
# unit.sdc : one lane module alone between scan flops
# =============================================================================

set unit_period 8.000
set unit_clock  lane_clk
if {[info exists ::env(UNIT_PERIOD_NS)]} {
  set unit_period $::env(UNIT_PERIOD_NS)
}

create_clock -name clk -period $unit_period [get_ports $unit_clock]
set_clock_uncertainty -setup 0.260 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

source [file join [file dirname [info script]] .. .. constraints derates.sdc]

# Neighbouring stages
# A scan flop outside drives each input after its clock-to-output time and
# takes each output with its setup time.
set unit_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports $unit_clock]]
set_input_delay  0.380 -clock clk $unit_inputs
set_output_delay 0.340 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X $unit_inputs
set_load 0.005 [all_outputs]
