# =============================================================================
# grt.tcl : SRAM diodes, global route, repair, antennas and decap
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/decap.tcl
source $flow_dir/$design_scripts/macros.tcl
source $flow_dir/$design_scripts/clocks.tcl

# Clock tree database
set ::clock_tree_built 1
set tree $::env(LAYOUT_INPUT)
read_corner_views [netlist_macros [file rootname $tree].def]
read_db $tree
read_sdc $::env(LAYOUT_SDC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# SRAM pin diodes
# The SRAM abstracts carry no antenna values, so a net across a macro edge
# can break the rule in the GDS while the checker passes. Each macro input,
# and each gate that a macro output drives, gets a diode beside it.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach level [sram_levels] {
  set macro [find_macro $level]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } elseif {[$iterm isOutputSignal]} {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "CORE"} {
          lappend targets $load
        }
      }
    } else {
      continue
    }
    foreach target $targets {
      if {[catch {$target getAvgXY} position] || ![lindex $position 0]} {
        lassign [inst_center [$target getInst]] x y
      } else {
        lassign $position found x y
      }
      lassign [nearest_row_point $x $y] x y
      set diode [odb::dbInst_create [block] $diode_master sram_diode_[incr diodes]]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
  }
}
puts "antennas: $diodes SRAM pin diodes"
detailed_placement
global_connect

# Global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
report_to timing_global_route.txt { report_checks -path_delay min_max -group_path_count 5 -format end }
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental

# Antennas on global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement
global_connect

# Decap in the row space that placement left empty, before detailed routing
set empty_area [[odb::dbDoubleProperty_find [block] placed_empty_row_area] getValue]
insert_decap_share [expr {$decap_share * $empty_area}]
global_connect

write_stage grt

# Reports
estimate_parasitics -global_routing
report_corner_timing $report_dir/timing.txt "global routes"
report_to antennas.txt { check_antennas }
report_to worst_paths.txt {
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout}
}
report_to utilization.txt { report_design_area }
report_to checks.txt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
report_decap $report_dir/decap.txt $empty_area
