# =============================================================================
# stage_hold.tcl : endpoint hold slack of a layout stage, flow timing
# =============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/$design_scripts/clocks.tcl

set ::clock_tree_built 1
set stage_db $::env(HOLD_STAGE_DB)
read_corner_views [netlist_macros [file rootname $stage_db].def]
read_db $stage_db
read_sdc $::env(LAYOUT_SDC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $signal_layers

# Parasitics as the stage's repair saw them
set parasitics $::env(HOLD_PARASITICS)
switch -glob -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    foreach {layer adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  *.spef {
    read_spef $parasitics
  }
  default {
    error "stage_hold: unknown parasitics $parasitics"
  }
}

set report [open $::env(HOLD_REPORT) w]
puts $report "# $stage_db, $parasitics, scene fast"
foreach path [find_timing_paths -scene fast -path_delay min -slack_max $::env(HOLD_SLACK_MAX) \
                -group_path_count 1000000 -endpoint_path_count 1] {
  puts $report [format "%.4f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
