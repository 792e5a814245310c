# =============================================================================
# hold_buffers.tcl : clock latency and hold slack of hold buffer groups
# =============================================================================

set def_file    $::env(HOLD_DEF)
set spef_file   $::env(HOLD_SPEF)
set sdc_file    $::env(HOLD_SDC)
set corner      $::env(HOLD_CORNER)
set groups_file $::env(HOLD_GROUPS)
set report_file $::env(HOLD_REPORT)
source [file join [file dirname [info script]] timing_session.tcl]

proc clock_arrival {inst} {
  set pins [get_pins -quiet $inst/CLK]
  if {[llength $pins] == 0} {
    return "-"
  }
  return [format %.4f [get_property $pins arrival_min_rise]]
}

report_worst_slack -min
set report [open $report_file w]
puts $report "# head launch_latency capture_latency sink_slack buffer_delay sink ($corner)"
set file [open $groups_file]
while {[gets $file line] >= 0} {
  set sinks [lassign $line head kind count launch]
  set launch_latency [expr {$launch eq "-" ? "-" : [clock_arrival $launch]}]
  set head_arrival [get_property [get_pins $head/A] arrival_min_rise]
  set worst ""
  foreach sink $sinks {
    set pin [get_pins -quiet $sink]
    if {[llength $pin] == 0} {
      error "hold_buffers: no pin $sink"
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set arrival [get_property $pin arrival_min_rise]
      set worst [list $slack [expr {$arrival - $head_arrival}] $sink]
    }
  }
  if {$worst eq ""} {
    error "hold_buffers: group $head has no timed sink"
  }
  lassign $worst slack delay sink
  set capture_latency [clock_arrival [get_full_name [get_cells -of_objects [get_pins $sink]]]]
  puts $report [format "%s %s %s %.4f %.4f %s" $head $launch_latency $capture_latency $slack $delay $sink]
}
close $file
close $report
