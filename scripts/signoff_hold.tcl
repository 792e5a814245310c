# =============================================================================
# signoff_hold.tcl : endpoint hold slack on sign-off parasitics
# =============================================================================

set def_file    $::env(HOLD_DEF)
set spef_file   $::env(HOLD_SPEF)
set sdc_file    $::env(HOLD_SDC)
set corner      fast
source [file join [file dirname [info script]] timing_session.tcl]

set report [open $::env(HOLD_REPORT) w]
puts $report "# $def_file, $spef_file, corner fast"
foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MAX) \
                -group_path_count 1000000 -endpoint_path_count 1] {
  puts $report [format "%.4f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
