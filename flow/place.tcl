# =============================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# Floorplan database
set floorplan $::env(LAYOUT_INPUT)
read_liberty_views [netlist_macros [file rootname $floorplan].def]
read_db $floorplan
read_sdc $::env(LAYOUT_SDC)
set_layer_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Scan enable stays unbuffered until it gets its own tree
[pad_core_net $scan_enable_pad p2c] setDoNotTouch 1

# First placement, then the chains follow it. The placer's own buffering is
# taken back after each pass, because it strung long inverter chains along the
# read enables of the SRAM pin channels. Repair after placement does that work.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed
scan_stitch
scan_enable_tree
global_connect

global_placement -timing_driven -keep_resize_below_overflow 0 -incremental -density $place_density -random_seed $place_seed

# The read registers now stand in their pin channels. Their fences go, since
# the legalizer keeps every other cell out of a fence and the repairs below
# need the channel rows for buffers.
foreach group [[block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design
detailed_placement

# Sizing and buffering only, so the netlist keeps the logic of synthesis for
# the equivalence check
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement

# Slew and load limits once more, after the cells have moved
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

write_stage placed

# Netlist without pad fillers, corners and bond pads
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {COVER COVER_BUMP PAD_SPACER CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $stage_dir/placed.v

# Reports at the slow corner
estimate_parasitics -placement
set worst ""
set total 0.0
set failing 0
foreach path_end [find_timing_paths -path_group $clock_name -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1] {
  set slack [sta::time_sta_ui [$path_end slack]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0.0} {
    set total [expr {$total + $slack}]
    incr failing
  }
}
set summary [open $report_dir/timing.txt w]
puts $summary "corner        $corner, placement parasitics"
puts $summary [format "clock         %s" $clock_name]
puts $summary [format "worst slack   %.3f ns" $worst]
puts $summary [format "wns           %.3f ns" [expr {min(0.0, $worst)}]]
puts $summary [format "tns           %.3f ns" $total]
puts $summary [format "failing       %d endpoints" $failing]
close $summary
report_to worst_paths.txt {
  report_checks -path_group $clock_name -path_delay max -group_path_count 20 -fields {slew capacitance fanout}
}
report_to utilization.txt { report_design_area }
report_to checks.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
