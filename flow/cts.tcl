# =============================================================================
# cts.tcl : spare groups, clock trees and repair after the tree
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/$design_scripts/macros.tcl
source $flow_dir/$design_scripts/clocks.tcl

# Placed database
set placed $::env(LAYOUT_INPUT)
read_corner_views [netlist_macros [file rootname $placed].def]
read_db $placed
read_sdc $::env(LAYOUT_SDC)
set_layer_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Row space left empty by placement, kept for the decap share
set row_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [to_um [$box dx]] * [to_um [$box dy]]}]
}
lassign [cell_areas] standard_area
odb::dbDoubleProperty_create [block] placed_empty_row_area [expr {$row_area - $standard_area}]

# Spare groups
place_spare_groups
detailed_placement
global_connect

# Clock trees
set plan [detach_clock_plan]
detailed_placement
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout -max_skew $clock_max_skew \
  -sink_clustering_buffer $clock_leaf_buffer -buf_list $clock_buffers
attach_clock_plan $plan
detailed_placement

# Propagated clocks, both corners
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_to timing_after_tree.txt { report_checks -path_delay min_max -group_path_count 5 -format end }
report_clock_trees $report_dir/clock_trees_built.txt

# Repair

repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
global_connect

write_stage cts

# Reports
estimate_parasitics -placement
report_corner_timing $report_dir/timing.txt placement
report_clock_trees $report_dir/clock_trees.txt
report_sram_clocks $report_dir/sram_clocks.txt
report_spare_groups $report_dir/spares.txt
report_to worst_paths.txt {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout}
}
report_to utilization.txt { report_design_area }
report_to checks.txt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
