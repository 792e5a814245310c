# =============================================================================
# touched_paths.tcl : slack of paths through the ECO's new nets
# =============================================================================

set def_file    $::env(TOUCHED_DEF)
set spef_file   $::env(TOUCHED_SPEF)
set sdc_file    $::env(TOUCHED_SDC)
set mode        $::env(TOUCHED_MODE)
set corner      $::env(TOUCHED_CORNER)
set report_file $::env(TOUCHED_REPORT)
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_refs    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Views of the corner; the fast SRAM views are characterized at -55 C
set views [dict create \
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C} \
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}]
set view [dict get $views $corner]

set file [open $def_file]
set macros [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $file]]]
close $file

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $view stdcell].lib
read_liberty $kit_refs/sg13g2_io/lib/sg13g2_io_[dict get $view io].lib
foreach macro $macros {
  read_lef $kit_refs/sg13g2_sram/lef/$macro.lef
  read_liberty $kit_refs/sg13g2_sram/lib/${macro}_[dict get $view sram].lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# Worst path through the new nets for each check, or none where the mode's
# case analysis blocks them
set nets [get_nets eco1_*]
if {[llength $nets] == 0} {
  error "touched_paths: no net eco1_* in $def_file"
}
set report [open $report_file w]
foreach check {max min} label {setup hold} {
  set paths [find_timing_paths -path_delay $check -through $nets -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-8s %-5s %-6s %10s  %s" $mode $corner $label none "no path through the new nets"]
    continue
  }
  set path [lindex $paths 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $report [format "%-8s %-5s %-6s %10.3f  %s" $mode $corner $label [get_property $path slack] $endpoint]
}
close $report
