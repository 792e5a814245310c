# =============================================================================
# finish.tcl : fillers, final views and extracted timing
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/decap.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/$design_scripts/macros.tcl
source $flow_dir/$design_scripts/clocks.tcl

# Routed database
set ::clock_tree_built 1
set routed $::env(LAYOUT_INPUT)
read_corner_views [netlist_macros [file rootname $routed].def]
read_db $routed
read_sdc $::env(LAYOUT_SDC)
set_layer_values

# Fillers without decap, since decap cells beside routed wires break M1.b
filler_placement $filler_cells
global_connect
check_placement

# Port pins on Metal5 of their bond pads
# The bond pad carries its pin from Metal2 to TopMetal2, and the port pins
# came out on TopMetal2. They move to the pad's Metal5, since no signal may
# lie above Metal5.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $port_layer {*}$box
    }
    $moved setPlacementStatus $status
  }
}

# Final views, written ahead of extraction
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {COVER COVER_BUMP PAD_SPACER CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $stage_dir/$design.v

# Extracted timing, one set of parasitics for both corners. The timer reads
# them back from the SPEF, as sign-off does.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_corner_timing $report_dir/timing.txt extracted
report_clock_trees $report_dir/clock_trees.txt
report_sram_clocks $report_dir/sram_clocks.txt
report_spare_groups $report_dir/spares.txt
report_decap $report_dir/decap.txt [[odb::dbDoubleProperty_find [block] placed_empty_row_area] getValue]
report_to worst_paths.txt {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout}
}
report_to utilization.txt { report_design_area }
report_to checks.txt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
report_to antennas.txt { check_antennas }
