# =============================================================================
# place.tcl : one lane module placed alone, with scan flops
# =============================================================================

set unit_dir   [file dirname [file normalize [info script]]]
set top        $::env(UNIT_TOP)
set netlist    $::env(UNIT_NETLIST)
set sdc_file   $::env(UNIT_SDC)
set stage_dir  [file normalize $::env(UNIT_STAGE_DIR)]
set stages     $::env(UNIT_STAGES)
set report_dir $stage_dir/reports
file mkdir $report_dir

source $unit_dir/../baryte/settings.tcl
set_thread_count [expr {min($thread_limit, $::env(UNIT_THREADS))}]

# Kit views, slow corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_verilog $netlist
link_design $top
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

proc block {} {
  return [ord::get_db_block]
}

proc to_um {units} {
  return [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc standard_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  return $area
}

# Worst setup slack of each stage's endpoints, as {stage slack count ..}
proc stage_slacks {} {
  global stages
  estimate_parasitics -placement
  set worst [dict create]
  set counts [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    foreach {stage patterns} $stages {
      foreach pattern $patterns {
        if {[string match $pattern $endpoint]} {
          if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
            dict set worst $stage $slack
          }
          dict incr counts $stage
          break
        }
      }
    }
  }
  set result {}
  foreach {stage patterns} $stages {
    if {[dict exists $worst $stage]} {
      lappend result $stage [dict get $worst $stage] [dict get $counts $stage]
    } else {
      lappend result $stage none 0
    }
  }
  return $result
}

proc slack_text {slack} {
  if {$slack eq "none"} {
    return none
  }
  return [format %.3f $slack]
}

set synthesized_area [standard_area]

# Scan swap
# Each flop becomes its scan twin under its own name, as in the chip's
# floorplan, with its scan input looped from its output and the enable on a
# port held low in operation.
set db [ord::get_db]
set scan_enable [odb::dbNet_create [block] scan_en]
odb::dbBTerm_create $scan_enable scan_en
[[block] findBTerm scan_en] setIoType INPUT
set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_cells $master_name]} {
    if {[string match sg13g2_df* $master_name]} {
      error "unit: no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename ${name}__old
  set twin [odb::dbInst_create [block] [$db findMaster [dict get $scan_cells $master_name]] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  set q_net [[$twin findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create [block] ${name}_Q]
    [$twin findITerm Q] connect $q_net
  }
  [$twin findITerm SCD] connect $q_net
  incr swapped
}
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set swapped_area [standard_area]

# Floorplan at the chip's utilization, tracks on the cells' grid
initialize_floorplan -utilization [expr {100.0 * $core_utilization}] -aspect_ratio 1.0 -core_space 5.0 -site $place_site
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers
place_pins -hor_layers Metal3 -ver_layers Metal2

# Placement and repair as in the chip's placement stage
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
detailed_placement
set placed_slacks [stage_slacks]

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $stage_dir/placed.odb
write_def $stage_dir/placed.def
write_verilog $stage_dir/placed.v

set summary [open $report_dir/stages.txt w]
puts $summary "unit          $top"
puts $summary "corner        slow_1p08V_125C, placement parasitics"
puts $summary [format "period        %.3f ns" [sta::time_sta_ui [[sta::find_clock clk] period]]]
puts $summary [format "scan flops    %d" $swapped]
puts $summary [format "area          %.1f um2 synthesized, %.1f um2 after scan swap, %.1f um2 placed" \
  $synthesized_area $swapped_area [standard_area]]
puts $summary [format "worst slack   %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary ""
puts $summary [format "%-8s %14s %14s %10s" stage "placed ns" "repaired ns" endpoints]
foreach {stage before count} $placed_slacks {stage after count} [stage_slacks] {
  puts $summary [format "%-8s %14s %14s %10d" $stage [slack_text $before] [slack_text $after] $count]
}
close $summary

sta::redirect_file_begin $report_dir/worst_paths.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout}
sta::redirect_file_end
foreach {stage patterns} $stages {
  sta::redirect_file_begin $report_dir/path_$stage.txt
  foreach pattern $patterns {
    set pins [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
    if {[llength $pins]} {
      report_checks -path_delay max -to $pins -fields {slew capacitance fanout}
    }
  }
  sta::redirect_file_end
}
sta::redirect_file_begin $report_dir/checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
