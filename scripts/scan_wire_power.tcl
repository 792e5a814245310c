# =============================================================================
# scan_wire_power.tcl : burst power of a layout with or without scan branches
# =============================================================================

set run      $::env(SCAN_POWER_RUN)
set spef     $::env(SCAN_POWER_SPEF)
set branches $::env(SCAN_POWER_BRANCHES)
set session  $::env(SCAN_POWER_SESSION)
set out      $::env(SCAN_POWER_OUT)

# Views and layout of the sign-off's power check
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach lib [glob $run/power/macro*.lib] {
  read_liberty $lib
}
read_db $run/layout/final.odb

# Instances and pins by plain name
set insts [dict create]
set pins [dict create]
foreach inst [sta::network_leaf_instances] {
  dict set insts [string map {\\ {}} [get_full_name $inst]] $inst
  foreach pin [get_pins -quiet -of_objects $inst] {
    dict set pins [string map {\\ {} / :} [get_full_name $pin]] $pin
  }
}

# Scan leaves and buffers
set cut {}
set silent {}
set file [open $branches/leaves.txt]
while {[gets $file line] >= 0} {
  lassign $line kind inst pin
  if {$kind eq "buffer"} {
    foreach pin [get_pins -quiet -of_objects [dict get $insts $inst]] {
      if {![$pin is_pwr_gnd]} {
        lappend silent $pin
      }
    }
    continue
  }
  if {![dict exists $pins $inst:$pin]} {
    error "no pin $inst:$pin"
  }
  lappend silent [dict get $pins $inst:$pin]
  if {$kind eq "cut"} {
    lappend cut [dict get $pins $inst:$pin]
  }
}
close $file

# The copy loses its scan branches before its parasitics are read
if {$session eq "copy"} {
  foreach pin $cut {
    [sta::sta_to_db_pin $pin] disconnect
  }
  puts "cut [llength $cut] scan inputs"
}

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

if {$session ne "base"} {
  foreach pin $silent {
    sta::set_power_pin_activity $pin 0 0
  }
  puts "silenced [llength $silent] pins"
}

# Toggle rate of each driver of a scan branch
if {$session eq "base"} {
  set file [open $branches/branches.tsv]
  set rates [open $out.densities w]
  gets $file
  while {[gets $file line] >= 0} {
    set driver [lindex [split $line \t] 1]
    if {[dict exists $pins $driver]} {
      puts $rates "$driver [lindex [get_property [dict get $pins $driver] activity] 0]"
    }
  }
  close $file
  close $rates
}

# Instance power
set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "SCRIPT FINISHED"
