# =============================================================================
# metal.tcl : revision 1.1 metal-only ECO from spare gates
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]
source $flow_dir/spares.tcl

# Release 1.0 final database
set ::clock_tree_built 1
set start $::env(LAYOUT_INPUT)
read_corner_views [netlist_macros [file rootname $start].def]
read_db $start
read_sdc $::env(LAYOUT_SDC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $signal_layers

# =============================================================================
# Queries
# =============================================================================

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc expect_master {inst pattern role} {
  if {![string match $pattern [master_of $inst]]} {
    error "eco: $role is [$inst getName] ([master_of $inst]), not a $pattern"
  }
  return $inst
}

# The register whose output net carries the RTL name
proc register_of {name} {
  set inst [driver_of [find_net $name]]
  if {![[$inst getMaster] isSequential]} {
    error "eco: $name is not driven by a register"
  }
  return $inst
}

# Buffers and inverter pairs between a net and the register that drives it
proc source_register {net} {
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set inst [driver_of $net]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst $inversions]
    }
    switch -glob -- [master_of $inst] {
      sg13g2_buf_* - sg13g2_dlygate* { set net [pin_net $inst A] }
      sg13g2_inv_* { set net [pin_net $inst A]; incr inversions }
      default { error "eco: [$net getName] is not a buffered register output" }
    }
  }
  error "eco: [$net getName] is too far from a register"
}

# The gate whose inputs are exactly the given nets
proc gate_on {nets pattern role} {
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {![string match $pattern [master_of $inst]] || [$iterm isOutputSignal]} {
      continue
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [[$other getNet] getName]
      }
    }
    if {[lsort $inputs] eq [lsort [lmap net $nets {$net getName}]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] gates of type $pattern for $role"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# =============================================================================
# Logic that the change joins
# =============================================================================

# Command FIFO pointer compare, bit by bit, as synthesis left it: one gate on
# each write pointer bit and its read pointer bit synchronized into clk. The
# gates below assume bit 0 compared by an XNOR and bits 1 and 2 by an XOR.
set pointer_compare {}
foreach bit {0 1 2} polarity {xnor2 xor2 xor2} {
  set write_bit [find_net "u_core.u_cmd_fifo.u_fifo.write_gray\\\[$bit\\\]"]
  set read_bit [find_net "u_core.u_cmd_fifo.u_fifo.g_read_sync\\\[$bit\\\].u_sync.stage2"]
  set gate [gate_on [list $write_bit $read_bit] sg13g2_x*or2_* "pointer bit $bit compare"]
  expect_master $gate sg13g2_${polarity}_* "pointer bit $bit compare"
  lappend pointer_compare $gate
}
lassign [lmap gate $pointer_compare {output_net $gate}] bit0_same bit1_differs bit2_differs

# STATUS bit 6: the register's next state is (link_reset and cmd_valid) or
# not keep_n, in one o21ai whose B1 carries keep_n
set status_bit [register_of {u_core.u_reg_file.status\[6\]}]
set status_next [expect_master [driver_of [pin_net $status_bit D]] sg13g2_o21ai_* "STATUS bit 6 next state"]
set discard_terms {}
foreach pin {A1 A2} {
  set term [expect_master [driver_of [pin_net $status_next $pin]] sg13g2_inv_* "STATUS bit 6 discard term"]
  lassign [source_register [pin_net $term A]] register inversions
  lappend discard_terms [$register getName]
}
if {[lsort $discard_terms] ne [lsort [list {u_core.u_cmd_builder.cmd_valid$_DFFE_PN0P_} {u_core.u_reg_file.link_reset$_DFFE_PN0P_}]]} {
  error "eco: STATUS bit 6 discard term reads $discard_terms"
}
set keep_n [pin_net $status_next B1]

# LINK_RESET register, its next state, and the command offered to the FIFO
set link_reset_bit [register_of u_core.u_reg_file.link_reset]
set link_reset_now [pin_net $link_reset_bit Q]
set link_reset_next [pin_net $link_reset_bit D]
set cmd_valid [pin_net [register_of u_core.u_cmd_builder.cmd_valid] Q]

# Read word bit 4: its next state is the inverse of one a22oi whose pair with
# the register's own output holds the strobe's inverse
set read_bit [register_of {u_core.u_reg_file.read_word\[4\]}]
set read_next_inverter [expect_master [driver_of [pin_net $read_bit D]] sg13g2_inv_* "read word bit 4 next state"]
set read_next_n [pin_net $read_next_inverter A]
set read_select [expect_master [driver_of $read_next_n] sg13g2_a22oi_* "read word bit 4 select"]
set read_hold [pin_net $read_bit Q]
set strobe_n ""
foreach {pin partner} {A1 A2 A2 A1 B1 B2 B2 B1} {
  if {[pin_net $read_select $pin] eq $read_hold} {
    set strobe_n [pin_net $read_select $partner]
  }
}
if {$strobe_n eq ""} {
  error "eco: read word bit 4 does not hold through [$read_select getName]"
}

# Read address 0: bits 6:2 zero from one and2 of a nor3 and a nor2, bits 1:0
# zero from the inverse of an or2
proc read_address {bit} {
  return [find_net "u_core.u_spi_slave.spi_read_addr\\\[$bit\\\]"]
}
set high_nor3 [gate_on [lmap bit {4 5 6} {read_address $bit}] sg13g2_nor3_* "read address bits 6:4 zero"]
set high_nor2 [gate_on [lmap bit {2 3} {read_address $bit}] sg13g2_nor2_* "read address bits 3:2 zero"]
set high_and [gate_on [list [output_net $high_nor3] [output_net $high_nor2]] sg13g2_and2_* "read address bits 6:2 zero"]
set low_or [gate_on [lmap bit {0 1} {read_address $bit}] sg13g2_or2_* "read address bits 1:0 any"]
set low_zero_inverters {}
foreach iterm [[output_net $low_or] getITerms] {
  if {[string match sg13g2_inv_* [master_of [$iterm getInst]]]} {
    lappend low_zero_inverters [$iterm getInst]
  }
}
if {[llength $low_zero_inverters] != 1} {
  error "eco: [llength $low_zero_inverters] inverters of read address bits 1:0"
}
set address_high_zero [output_net $high_and]
set address_low_zero [output_net [lindex $low_zero_inverters 0]]

# =============================================================================
# New logic
# =============================================================================

# Each gate as {label master {pin net ...}}. A net of the form new:LABEL is
# the output of the gate of that label, and tie keeps the pin on its tie cell.
set functions [dict create]
dict set functions command_drop {
  {fifo_upper_same   nor2   {A bit1_differs B bit2_differs}}
  {fifo_pending      nand2  {A new:fifo_upper_same B bit0_same}}
  {link_reset_rise   mux2   {A0 link_reset_next A1 tie S link_reset_now}}
  {reset_drop_n      o21ai  {A1 new:fifo_pending A2 cmd_valid B1 new:link_reset_rise}}
  {status_keep_n     mux2   {A0 tie A1 keep_n S new:reset_drop_n}}
}
dict set functions metal_revision {
  {read_address_n    nand2  {A address_high_zero B address_low_zero}}
  {read_word4_next   o21ai  {A1 new:read_address_n A2 strobe_n B1 read_next_n}}
}

# Existing pins moved onto the new nets
set rewired [dict create]
dict set rewired status_keep_n [list $status_next B1]
dict set rewired read_word4_next [list $read_bit D]

# Cells and nets of the existing logic that each function joins
dict set joins command_drop [concat $pointer_compare [list $status_bit $status_next $link_reset_bit \
  [register_of u_core.u_cmd_builder.cmd_valid]]]
dict set joins metal_revision [list $read_bit $read_select $high_and [lindex $low_zero_inverters 0]]

# Setup and hold slack at the registers that the change feeds
proc endpoint_slack {file label endpoints} {
  global timing_corners
  set summary [open $file a]
  foreach {name endpoint} $endpoints {
    foreach corner [dict keys $timing_corners] {
      foreach check {max min} {
        set paths [find_timing_paths -scene $corner -path_delay $check -to [get_pins $endpoint] -group_path_count 1]
        set slack none
        if {[llength $paths] > 0} {
          set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        puts $summary [format "%-8s %-14s %-6s %-6s %10s" $label $name $corner \
          [expr {$check eq {max} ? {setup} : {hold}}] $slack]
      }
    }
  }
  close $summary
}

set endpoints [list status_bit_6 [$status_bit getName]/D read_word_4 [$read_bit getName]/D]
set summary [open $report_dir/touched_slack.txt w]
puts $summary [format "%-8s %-14s %-6s %-6s %10s" layout endpoint corner check "slack ns"]
close $summary
read_spef [file rootname $start].spef
endpoint_slack $report_dir/touched_slack.txt "1.0" $endpoints

# =============================================================================
# Spare groups
# =============================================================================

# A spare gate is free while its output is open
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free [dict create]
set group_points [dict create]
foreach inst [[block] getInsts] {
  if {![regexp {^spare_(\d+)_(.+)_\d+_\d+$} [$inst getName] -> group kind]} {
    continue
  }
  dict lappend group_points $group [inst_center $inst]
  if {[is_free $inst]} {
    dict lappend free $group sg13g2_$kind $inst
  }
}
set group_centres [dict create]
dict for {group points} $group_points {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  dict set group_centres $group [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc free_gates {group master} {
  global free
  set gates {}
  foreach {kind inst} [dict get $free $group] {
    if {$kind eq $master} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

proc distance_um {a b} {
  return [to_um [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]]
}

# Centre of the cells that a function joins
proc join_centre {cells} {
  set sx 0.0
  set sy 0.0
  foreach inst $cells {
    lassign [inst_center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
}

# The nearest group with free gates of every master that the function needs,
# and the count of such gates within reach of the joined logic
set choice [dict create]
set reach_counts [dict create]
dict for {function gates} $functions {
  set needed [dict create]
  foreach gate $gates {
    dict incr needed sg13g2_[lindex $gate 1]_1
  }
  set centre [join_centre [dict get $joins $function]]
  set ranked [lsort -real -index 1 [lmap group [dict keys $group_centres] {
    list $group [distance_um $centre [dict get $group_centres $group]]
  }]]
  set chosen ""
  foreach entry $ranked {
    lassign $entry group distance
    set enough 1
    dict for {master count} $needed {
      set taken [expr {[dict exists $choice used,$group,$master] ? [dict get $choice used,$group,$master] : 0}]
      if {[llength [free_gates $group $master]] - $taken < $count} {
        set enough 0
      }
      if {$distance <= $spare_reach} {
        dict incr reach_counts $function,$master [llength [free_gates $group $master]]
      }
    }
    if {$enough && $chosen eq ""} {
      set chosen $group
      dict for {master count} $needed {
        dict incr choice used,$group,$master $count
      }
    }
  }
  if {$chosen eq ""} {
    error "eco: no spare group holds the gates of $function"
  }
  dict set choice $function $chosen
  dict set choice $function,needed $needed
  dict set choice $function,centre $centre
}

# =============================================================================
# Wiring
# =============================================================================

set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

set touched [dict create]
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

set connections {}
set placed_gates [dict create]
dict for {function gates} $functions {
  set group [dict get $choice $function]
  foreach gate $gates {
    lassign $gate label kind pins
    set master sg13g2_${kind}_1
    set inst ""
    foreach candidate [free_gates $group $master] {
      if {![dict exists $placed_gates [$candidate getName]]} {
        set inst $candidate
        break
      }
    }
    dict set placed_gates [$inst getName] $label
    $inst setDoNotTouch 0
    set net [odb::dbNet_create [block] eco1_$label]
    move_pin [$inst findITerm [expr {$kind in {mux2} ? "X" : "Y"}]] $net
    dict set new_nets $label $net
    foreach {pin source} $pins {
      if {$source eq "tie"} {
        continue
      }
      if {[string match new:* $source]} {
        set source_net [dict get $new_nets [string range $source 4 end]]
      } else {
        set source_net [set $source]
      }
      move_pin [$inst findITerm $pin] $source_net
      lappend connections [list $function $label [$inst getName] $pin [$source_net getName]]
    }
    $inst setDoNotTouch 1
    dict set gate_of $label $inst
  }
}

dict for {label target} $rewired {
  lassign $target inst pin
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  move_pin [$inst findITerm $pin] [dict get $new_nets $label]
  $inst setDoNotTouch $held
  lappend connections [list [expr {[string match read_* $label] ? "metal_revision" : "command_drop"}] \
    $label [$inst getName] $pin eco1_$label]
}

# =============================================================================
# Routing
# =============================================================================

# Wires of every net whose pins changed go, and only those nets are routed
foreach name [dict keys $touched] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# No cell added, removed, moved or resized. An antenna diode or repeater from
# the router would be a new cell, and stops the ECO here.
set changed_cells {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells] > 0 || [llength [[block] getInsts]] != [dict size $cells_before]} {
  error "eco: cells changed by the route: [lrange $changed_cells 0 9]"
}

# =============================================================================
# Final views
# =============================================================================

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {COVER COVER_BUMP PAD_SPACER CORE_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $stage_dir/$design.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef

# =============================================================================
# Reports
# =============================================================================

report_corner_timing $report_dir/timing.txt extracted
report_to checks.txt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
report_to antennas.txt { check_antennas }

# Paths through the new logic, worst setup and hold at each corner
report_to touched_paths.txt {
  foreach name [dict keys $timing_corners] {
    foreach check {max min} {
      puts "=== $name [expr {$check eq {max} ? {setup} : {hold}}]"
      report_checks -scene $name -path_delay $check -through [get_nets eco1_*] \
        -group_path_count 4 -endpoint_path_count 1 -fields {slew capacitance fanout}
    }
  }
}
endpoint_slack $report_dir/touched_slack.txt "1.1" $endpoints

# Connections, each under the function it builds
set report [open $report_dir/eco.txt w]
puts $report [format "%-15s %-17s %-26s %-4s %s" function label cell pin net]
foreach entry $connections {
  puts $report [format "%-15s %-17s %-26s %-4s %s" {*}$entry]
}
puts $report ""
puts $report [format "%-15s %-6s %12s %s" function group "distance um" "gates within reach of the joined logic"]
dict for {function gates} $functions {
  set group [dict get $choice $function]
  set distance [distance_um [dict get $choice $function,centre] [dict get $group_centres $group]]
  set reach {}
  dict for {master count} [dict get $choice $function,needed] {
    set at_hand [expr {[dict exists $reach_counts $function,$master] ? [dict get $reach_counts $function,$master] : 0}]
    lappend reach "$count of $at_hand [string map {sg13g2_ {}} $master]"
  }
  puts $report [format "%-15s %-6s %12.1f %s" $function $group $distance [join $reach {, }]]
}
puts $report ""
puts $report [format "%-17s %-26s %12s" label cell "to joined um"]
dict for {label inst} $gate_of {
  set function [expr {[string match read_* $label] ? "metal_revision" : "command_drop"}]
  puts $report [format "%-17s %-26s %12.1f" $label [$inst getName] \
    [distance_um [inst_center $inst] [dict get $choice $function,centre]]]
}
puts $report ""

# Spare gates left after the ECO, and each register's reach to a group that
# still holds a free gate
set spare_area 0.0
set used_area 0.0
set free_centres [dict create]
foreach inst [[block] getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[dict exists $placed_gates [$inst getName]]} {
    set used_area [expr {$used_area + $area}]
  } else {
    set spare_area [expr {$spare_area + $area}]
    if {[$master getType] eq "CORE" && [is_free $inst]} {
      dict set free_centres $group [dict get $group_centres $group]
    }
  }
}
set standard_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    set standard_area [expr {$standard_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
set worst 0.0
set worst_name ""
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set centre [inst_center $inst]
  set nearest ""
  foreach group [dict keys $free_centres] {
    set distance [distance_um $centre [dict get $free_centres $group]]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name [$inst getName]
  }
}
puts $report [format "spare gates used      %8d in %d group" [dict size $placed_gates] \
  [llength [lsort -unique [lmap function [dict keys $functions] {dict get $choice $function}]]]]
puts $report [format "used gate area        %8.1f um2" $used_area]
puts $report [format "spare area left       %8.0f um2, %.2f %% of standard cell area" $spare_area \
  [expr {100.0 * $spare_area / $standard_area}]]
puts $report [format "groups with free gates %7d" [dict size $free_centres]]
puts $report [format "worst register reach  %8.1f um (%s)" $worst $worst_name]
puts $report ""
puts $report [format "nets rerouted  %8d" [dict size $touched]]
puts $report [format "drc markers    %8d" [detailed_route_num_drvs]]
puts $report [format "antenna nets   %8d" [check_antennas]]
puts $report [format "cells changed  %8d" [llength $changed_cells]]
close $report
