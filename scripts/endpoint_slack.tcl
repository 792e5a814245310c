# =============================================================================
# endpoint_slack.tcl : setup slack of every failing endpoint, one corner
# =============================================================================

set def_file    $::env(ENDPOINT_DEF)
set spef_file   $::env(ENDPOINT_SPEF)
set sdc_file    $::env(ENDPOINT_SDC)
set corner      $::env(ENDPOINT_CORNER)
set report_file $::env(ENDPOINT_REPORT)
set slack_limit $::env(ENDPOINT_SLACK_MAX)
source [file join [file dirname [info script]] timing_session.tcl]

# Worst path into each endpoint below the limit, with its start point
set paths [find_timing_paths -path_delay max -slack_max $slack_limit \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set report [open $report_file w]
puts $report "period [get_property [get_clocks clk] period]"
puts $report "endpoints [llength $paths]"
foreach path $paths {
  puts $report [format "%.4f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $report
