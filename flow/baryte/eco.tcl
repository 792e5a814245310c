# =============================================================================
# eco.tcl : post-route repairs on the routed database
# =============================================================================

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/$design_scripts/clocks.tcl

# Repair triggers and targets
# Extracted slack under a trigger starts that repair, which then aims at the
# target. Sign-off read setup 45 ps below the flow on an earlier routed layout.
# The hold target is the worst flow-to-sign-off erosion of an endpoint plus the
# worst shift of one when this stage reroutes its nets, and the stage stops if
# an endpoint ends below the first (specification, section 15.4). A part's
# settings may set a floor from the erosion measured on its own layout.
set eco_setup_trigger 0.100
set eco_setup_target  0.150
set eco_hold_trigger  0.065
set eco_hold_target   0.065
if {![info exists eco_hold_floor]} {
  set eco_hold_floor  0.045
}

# Routed database
set ::clock_tree_built 1
set routed $::env(LAYOUT_INPUT)
read_corner_views [netlist_macros [file rootname $routed].def]
read_db $routed
read_sdc $::env(LAYOUT_SDC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# Slew, capacitance and fanout violators on standard cells. Pad pins carry
# the board's 10 pF and ports the board driver's slew, which no repair
# changes, and the fast view of the single-port SRAM gives its outputs no
# capacitance limit.
proc core_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
      set kind $found
    } elseif {[regexp {^(\S+)\s.*VIOLATED} $line -> pin] && $kind ne ""} {
      set inst [[block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL" && [string match CORE* [[$inst getMaster] getType]]} {
        dict incr counts $kind
      }
    }
  }
  return $counts
}

# Worst setup and hold slack over the corners, and the core's violators
proc eco_figures {} {
  global timing_corners
  set setup 1e9
  set hold 1e9
  foreach name [dict keys $timing_corners] {
    set setup [expr {min($setup, [worst_slack -max -scene $name])}]
    set hold [expr {min($hold, [worst_slack -min -scene $name])}]
  }
  return [dict merge [dict create setup $setup hold $hold] [core_violators]]
}

# Each signal net's pins with their cells' masters and places, so that a net
# whose pins changed or moved can be found after the repairs
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc write_figures {file label figures} {
  set report [open $file a]
  puts $report [format "%-8s setup %8.3f  hold %8.3f  slew %5d  capacitance %5d  fanout %5d" $label \
    [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] \
    [dict get $figures capacitance] [dict get $figures fanout]]
  close $report
}

# Parasitics of the routed wires
# The timer reads them back from a SPEF, as sign-off does. Taken straight
# from extraction, the SRAM clock branches read 0.4 ns late at the slow
# corner and showed hold misses that sign-off does not.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_spef $stage_dir/routed.spef
report_corner_timing $report_dir/timing_routed.txt extracted
report_to checks_routed.txt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set before [eco_figures]
file delete $report_dir/eco.txt
write_figures $report_dir/eco.txt routed $before

set signatures [net_signatures]
set statuses [dict create]
set masters [dict create]
foreach inst [[block] getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repairs
global_route -start_incremental
set repairs {}

# Slew, capacitance or fanout over a limit on a routed wire, where the
# routed length exceeds the global route's estimate
if {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] > 0} {
  repair_design
  lappend repairs electrical
}

# Setup within the trigger, from detours and coupling that global routing
# did not see
if {[dict get $before setup] < $eco_setup_trigger} {
  repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_target
  lappend repairs setup
}

# Hold within the trigger, mostly from clock branches that routed shorter
# than estimated
if {[dict get $before hold] < $eco_hold_trigger} {
  repair_timing -hold -hold_margin $eco_hold_target {*}$hold_repair_options
  lappend repairs hold
}

# Only new and resized cells move, so that the routed neighbours keep their wires
set changed_nets {}
if {[llength $repairs] > 0} {
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement

  # Wires of every net whose pins changed or moved go, for the router to redo
  set after_signatures [net_signatures]
  dict for {name pins} $after_signatures {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
      lappend changed_nets $name
      set net [[block] findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_route -end_incremental
global_connect

if {[llength $changed_nets] > 0} {
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
  if {[check_antennas -report_file $report_dir/antennas_eco.txt] > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    global_connect
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/eco.spef
  read_spef $stage_dir/eco.spef
}

# Hold after the reroute, as sign-off will read it less the erosion measured
set after [eco_figures]
if {[dict get $after hold] < $eco_hold_floor} {
  error "eco: hold [format %.3f [dict get $after hold]] ns after the reroute, below the floor of $eco_hold_floor ns"
}

write_stage eco

# Reports
write_figures $report_dir/eco.txt eco $after
set summary [open $report_dir/eco.txt a]
puts $summary "repairs       [expr {[llength $repairs] ? [join $repairs {, }] : {none}}]"
puts $summary [format "changed nets  %8d" [llength $changed_nets]]
if {[llength $changed_nets] > 0} {
  puts $summary [format "drc markers   %8d" [detailed_route_num_drvs]]
}
puts $summary [format "antenna nets  %8d" [check_antennas]]
close $summary
report_corner_timing $report_dir/timing.txt extracted
report_to checks.txt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
