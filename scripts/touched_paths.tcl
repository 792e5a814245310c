# =============================================================================
# touched_paths.tcl : slack of paths through the ECO's new nets
# =============================================================================

set def_file    $::env(TOUCHED_DEF)
set spef_file   $::env(TOUCHED_SPEF)
set sdc_file    $::env(TOUCHED_SDC)
set mode        $::env(TOUCHED_MODE)
set corner      $::env(TOUCHED_CORNER)
set report_file $::env(TOUCHED_REPORT)
source [file join [file dirname [info script]] timing_session.tcl]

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
