# =============================================================================
# clock_arrivals.tcl : clock arrival at every register, one corner
# =============================================================================

set def_file    $::env(ARRIVAL_DEF)
set spef_file   $::env(ARRIVAL_SPEF)
set sdc_file    $::env(ARRIVAL_SDC)
set corner      $::env(ARRIVAL_CORNER)
set report_file $::env(ARRIVAL_REPORT)
source [file join [file dirname [info script]] timing_session.tcl]

report_worst_slack -min
set report [open $report_file w]
puts $report "# register clock arrival, ns ($corner, [file tail $sdc_file])"
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^sg13g2_(s?df|dl)} [get_property $cell ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  puts $report [format "%s %.4f" [get_full_name $cell] $arrival]
  incr count
}
close $report
puts "clock_arrivals: $count registers"
