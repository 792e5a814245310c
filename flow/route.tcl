# =============================================================================
# route.tcl : detailed route and antenna check
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/$design_scripts/clocks.tcl

# Global route database
set ::clock_tree_built 1
set global $::env(LAYOUT_INPUT)
read_corner_views [netlist_macros [file rootname $global].def]
read_db $global
read_sdc $::env(LAYOUT_SDC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $signal_layers

# Detailed route
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# Antennas once more, with a second route where diodes went in
if {[check_antennas -report_file $report_dir/antennas_route.txt] > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  global_connect
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/antennas.txt

write_stage routed

# Reports
set summary [open $report_dir/route.txt w]
puts $summary [format "drc markers   %8d" [detailed_route_num_drvs]]
puts $summary [format "antenna nets  %8d" [check_antennas]]
close $summary
