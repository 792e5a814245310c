# =============================================================================
# gating_timing.tcl : clock gate and SRAM input checks, one mode and corner
# =============================================================================

set def_file    $::env(GATING_DEF)
set spef_file   $::env(GATING_SPEF)
set sdc_file    $::env(GATING_SDC)
set corner      $::env(GATING_CORNER)
set report_file $::env(GATING_REPORT)
source [file join [file dirname [info script]] timing_session.tcl]

set report [open $report_file w]

# Enable setup and hold at every clock gate
set gates [get_cells * -filter "ref_name == sg13g2_slgcp_1"]
set gate_pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"]
puts $report "gates [llength $gates]"
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -to $gate_pins -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "gate_$delay none"
    continue
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts $report [format "gate_%s %d paths, worst %.3f ns at %s from %s" $delay [llength $paths] \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]] \
    [get_full_name [get_property $worst startpoint]]]
}

# Hold at the SRAM inputs, clock pins left out
set macros [get_cells * -filter "ref_name =~ RM_IHPSG13_*"]
set macro_inputs {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![regexp {CLK$} [get_name $pin]]} {
    lappend macro_inputs $pin
  }
}
set paths [find_timing_paths -path_delay min -to $macro_inputs -group_path_count 1000000 -endpoint_path_count 1]
set worst 1e9
set below 0
foreach path $paths {
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0.1} {
    incr below
  }
}
puts $report [format "macro_hold %d inputs, %d timed, worst %.3f ns, %d below 0.1 ns" \
  [llength $macro_inputs] [llength $paths] $worst $below]
close $report
