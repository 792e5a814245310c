# =============================================================================
# metal.tcl : revision 3.1 metal-only ECO from spare gates
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]

# Release 3.0 final database
set ::clock_tree_built 1
set start $::env(LAYOUT_INPUT)
read_corner_views [netlist_macros [file rootname $start].def]
read_db $start
read_sdc $::env(LAYOUT_SDC)
set_layer_values
set_routing_layers -signal $signal_layers -clock $signal_layers

# Each fault found below stops the run before any edit
proc fault {message} {
  error "eco: $message"
}

# =============================================================================
# Queries
# =============================================================================

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    fault "net $name not found"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fault "[$inst getName]/$pin is not connected"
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
  fault "net [$net getName] has no driver"
}

proc expect_master {inst pattern role} {
  if {![string match $pattern [master_of $inst]]} {
    fault "$role is [$inst getName] ([master_of $inst]), not a $pattern"
  }
  return $inst
}

# The register whose output net carries the RTL name
proc register_of {name} {
  set inst [driver_of [find_net $name]]
  if {![[$inst getMaster] isSequential]} {
    fault "$name is not driven by a register"
  }
  return $inst
}

proc rtl_bit {name bit} {
  return "$name\\\[$bit\\\]"
}

# Loads of a net other than the given pins, as {inst pin}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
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
    fault "[llength $found] gates of type $pattern for $role"
  }
  return [lindex $found 0]
}

# The input pin of a gate that a net reaches
proc pin_on {inst net} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength $pins] != 1} {
    fault "[$net getName] reaches [$inst getName] on [llength $pins] pins"
  }
  return [lindex $pins 0]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
  return [to_um [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]]
}

# =============================================================================
# Logic that the change joins
# =============================================================================

set fifo u_core.u_cmd_fifo.u_fifo

# Release pointer: the Gray register that crosses into clk, and its sync
# first stages, which must keep it
set release_regs {}
foreach bit {0 1 2} {
  set register [register_of [rtl_bit $fifo.read_gray $bit]]
  expect_master $register sg13g2_sdfrbpq_* "read_gray\[$bit\]"
  lappend release_regs $register
  set g$bit [pin_net $register Q]
}

# Load pointer, the binary register of the link side
set load_regs {}
foreach bit {0 1 2} {
  set register [register_of [rtl_bit $fifo.read_bin $bit]]
  expect_master $register sg13g2_sdfrbpq_* "read_bin\[$bit\]"
  lappend load_regs $register
  set b$bit [pin_net $register Q]
}

# Link side empty compare, bit by bit as synthesis left it: bits 0 and 1 by
# an XOR and bit 2 by an XNOR of the read pointer and the synchronized write
# pointer. Every other load of the read pointer is the synchronizer, a scan
# input or the old next-state logic of the pointer itself.
set compare_gates {}
foreach bit {0 1 2} polarity {xor2 xor2 xnor2} {
  set write_bit [find_net "$fifo.g_write_sync\\\[$bit\\\].u_sync.stage2"]
  set gate [gate_on [list $write_bit [set g$bit]] sg13g2_x*or2_* "empty compare bit $bit"]
  expect_master $gate sg13g2_${polarity}_* "empty compare bit $bit"
  lappend compare_gates $gate
}
foreach bit {0 1 2} {
  set own [lindex $release_regs $bit]
  set sync [register_of "$fifo.g_read_sync\\\[$bit\\\].u_sync.stage1"]
  foreach load [loads_of [set g$bit]] {
    lassign $load inst pin
    if {$inst eq $sync && $pin eq "D"} {
      continue
    }
    if {[[$inst getMaster] isSequential] && $pin eq "SCD"} {
      continue
    }
    if {$inst in $compare_gates} {
      continue
    }
    # Old next-state logic: every path from it must end on the pointer's D
    set reached {}
    set frontier [list $inst]
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach gate $frontier {
        foreach iterm [$gate getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach sink [loads_of [$iterm getNet]] {
            lassign $sink sink_inst sink_pin
            if {$sink_inst in $release_regs && $sink_pin eq "D"} {
              lappend reached $sink_inst
            } elseif {[[$sink_inst getMaster] isSequential]} {
              fault "read_gray\[$bit\] reaches [$sink_inst getName]/$sink_pin through [$inst getName]"
            } else {
              lappend next $sink_inst
            }
          }
        }
      }
      set frontier [lsort -unique $next]
    }
    if {[llength $frontier] > 0 || [llength $reached] == 0} {
      fault "read_gray\[$bit\] load [$inst getName]/$pin is not the pointer's own next state"
    }
  }
}

# Serializer frame and byte count
set frame_reg [register_of u_core.u_cmd_tx.cmd_out_frame]
set frame [pin_net $frame_reg Q]
set serializer_regs [list $frame_reg]
foreach bit {0 1 2 3} {
  set register [register_of [rtl_bit u_core.u_cmd_tx.remaining $bit]]
  lappend serializer_regs $register
  set r$bit [pin_net $register Q]
}

# Read word bit 4, a gated register whose D is the read value, and the read
# address
set read_reg [register_of [rtl_bit u_core.u_reg_file.read_word 4]]
expect_master $read_reg sg13g2_sdfrbpq_* "read_word\[4\]"
set read_value [pin_net $read_reg D]
set read_value_gate [driver_of $read_value]
if {[[$read_value_gate getMaster] isSequential]} {
  fault "read_word\[4\] D is driven by a register"
}
set address_regs {}
foreach bit {0 1 2 3 4 5 6} {
  set register [register_of [rtl_bit u_core.u_spi_slave.spi_read_addr $bit]]
  lappend address_regs $register
  set a$bit [pin_net $register Q]
}

# =============================================================================
# New logic
# =============================================================================

# Each gate as {label master {pin net ...}}, in order of use. A net of the form
# new:LABEL is the output of that gate, and an input left out stays on its tie
# cell. The release pointer steps from its Gray code alone:
#   next0 = g2 xnor g1
#   next1 = g2 ? (g1 and not g0) : (g1 or g0)
#   next2 = g2 ? (g1 or g0) : (g1 and not g0)
# and holds unless the frame falls at the next edge. Bit 2 of the load
# pointer's Gray code is its binary bit 2, so that compare needs no gate.
set functions [dict create]
dict set functions frame_end {
  {remaining_low_zero   nor2   {A r0 B r1}}
  {remaining_high_zero  nor2   {A r2 B r3}}
  {remaining_any        nand2  {A new:remaining_low_zero B new:remaining_high_zero}}
  {frame_end            mux2   {A0 frame S new:remaining_any}}
}
dict set functions release_pointer {
  {upper_differ_n       nand2  {A g2 B g1}}
  {upper_same           o21ai  {A1 g2 A2 g1 B1 new:upper_differ_n}}
  {lower_none           nor2   {A g1 B g0}}
  {lower_one            nor2   {A new:lower_none B g0}}
  {lower_one_n          inv_4  {A new:lower_one}}
  {upper_n              inv_4  {A g2}}
  {step1                o21ai  {A1 new:lower_none A2 g2 B1 new:lower_one_n}}
  {step2                o21ai  {A1 new:lower_none A2 new:upper_n B1 new:lower_one_n}}
  {release0_next        mux2   {A0 g0 A1 new:upper_same S new:frame_end}}
  {release1_next        mux2   {A0 g1 A1 new:step1 S new:frame_end}}
  {release2_next        mux2   {A0 g2 A1 new:step2 S new:frame_end}}
}
dict set functions load_gray {
  {load_gray0           xor2   {A b1 B b0}}
  {load_gray1           xor2   {A b2 B b1}}
}
dict set functions metal_revision {
  {address_low_zero     nor2   {A a0 B a1}}
  {address_mid_zero     nor2   {A a2 B a3}}
  {address_high_zero    nor2   {A a4 B a5}}
  {address_low_any      nand2  {A new:address_low_zero B new:address_mid_zero}}
  {address_rest_zero    nor2   {A new:address_low_any B a6}}
  {address_nonzero      nand2  {A new:address_rest_zero B new:address_high_zero}}
  {read_word4_next      mux2   {A0 new:address_low_zero A1 read_value S new:address_nonzero}}
}

# Existing pins moved onto new nets, as {inst pin net}; new:LABEL as above
set rewired {}
foreach bit {0 1 2} {
  lappend rewired [list [lindex $release_regs $bit] D new:release${bit}_next]
}
lappend rewired [list [lindex $compare_gates 0] [pin_on [lindex $compare_gates 0] $g0] new:load_gray0]
lappend rewired [list [lindex $compare_gates 1] [pin_on [lindex $compare_gates 1] $g1] new:load_gray1]
lappend rewired [list [lindex $compare_gates 2] [pin_on [lindex $compare_gates 2] $g2] b2]
lappend rewired [list $read_reg D new:read_word4_next]

# =============================================================================
# Timing before the change
# =============================================================================

set endpoints {}
foreach bit {0 1 2} {
  lappend endpoints read_gray$bit [[lindex $release_regs $bit] getName]/D
}
foreach bit {0 1 2} {
  lappend endpoints read_bin$bit [[lindex $load_regs $bit] getName]/D
}
lappend endpoints read_word4 [$read_reg getName]/D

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
        puts $summary [format "%-8s %-12s %-6s %-6s %10s" $label $name $corner \
          [expr {$check eq {max} ? {setup} : {hold}}] $slack]
      }
    }
  }
  close $summary
}

set summary [open $report_dir/touched_slack.txt w]
puts $summary [format "%-8s %-12s %-6s %-6s %10s" layout endpoint corner check "slack ns"]
close $summary
read_spef [file rootname $start].spef
endpoint_slack $report_dir/touched_slack.txt "3.0" $endpoints

# =============================================================================
# Spare gates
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

set spares {}
set group_points [dict create]
foreach inst [[block] getInsts] {
  if {![regexp {^spare_(\d+)_(.+)_\d+_\d+$} [$inst getName] -> group kind]} {
    continue
  }
  dict lappend group_points $group [inst_center $inst]
  if {[is_free $inst]} {
    lappend spares [list $inst $group sg13g2_$kind]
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

proc centre_of {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# Free gates of each type within reach of the command FIFO's read side and of
# the serializer, counted before the change
set read_side_centre [centre_of [concat $release_regs $load_regs $compare_gates]]
set serializer_centre [centre_of $serializer_regs]
set register_file_centre [centre_of [concat [list $read_reg] $address_regs]]
set inventory [open $report_dir/inventory.txt w]
puts $inventory [format "%-10s %-8s %12s %12s %12s  %s" group centre "read side um" "serializer um" "reg file um" "free gates"]
foreach group [lsort -integer [dict keys $group_centres]] {
  set centre [dict get $group_centres $group]
  set kinds [dict create]
  foreach spare $spares {
    lassign $spare inst spare_group master
    if {$spare_group == $group} {
      dict incr kinds [string map {sg13g2_ ""} $master]
    }
  }
  set near [expr {min([distance_um $centre $read_side_centre], [distance_um $centre $serializer_centre])}]
  if {$near > 2.0 * $spare_reach && [distance_um $centre $register_file_centre] > $spare_reach} {
    continue
  }
  puts $inventory [format "%-10s %-8s %12.1f %12.1f %12.1f  %s" $group \
    [format "%.0f,%.0f" [to_um [lindex $centre 0]] [to_um [lindex $centre 1]]] \
    [distance_um $centre $read_side_centre] [distance_um $centre $serializer_centre] \
    [distance_um $centre $register_file_centre] [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]]
}
close $inventory

# Each new gate takes the nearest free spare of its type to the existing
# cells that it joins, or to the new gates that it joins where it joins none
set taken [dict create]
set new_nets [dict create]
set gate_of [dict create]
set anchor_of [dict create]
set function_of [dict create]

proc source_net {name} {
  global new_nets
  if {[string match new:* $name]} {
    set label [string range $name 4 end]
    if {![dict exists $new_nets $label]} {
      fault "gate $label is used before it is built"
    }
    return [dict get $new_nets $label]
  }
  upvar #0 $name net
  return $net
}

proc joined_cells {label pins} {
  global gate_of rewired
  set existing {}
  set new {}
  foreach {pin name} $pins {
    if {[string match new:* $name]} {
      lappend new [dict get $gate_of [string range $name 4 end]]
    } else {
      lappend existing [driver_of [source_net $name]]
    }
  }
  foreach entry $rewired {
    lassign $entry inst pin name
    if {$name eq "new:$label"} {
      lappend existing $inst
    }
  }
  return [list $existing $new]
}

# Labels that the rewired pins or later gates read are built first in each
# function's order, so a gate's own output net exists before it is read
dict for {function gates} $functions {
  foreach gate $gates {
    lassign $gate label kind pins
    set master [expr {[string match *_4 $kind] ? "sg13g2_$kind" : "sg13g2_${kind}_1"}]
    lassign [joined_cells $label $pins] existing new
    if {[llength $existing] > 0} {
      set anchor [centre_of $existing]
    } elseif {[llength $new] > 0} {
      set anchor [centre_of $new]
    } else {
      fault "gate $label joins nothing"
    }
    set best ""
    foreach spare $spares {
      lassign $spare inst group spare_master
      if {$spare_master ne $master || [dict exists $taken [$inst getName]]} {
        continue
      }
      set distance [distance_um [inst_center $inst] $anchor]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $inst $distance $group]
      }
    }
    if {$best eq ""} {
      fault "no free $master left for $label"
    }
    lassign $best inst distance group
    dict set taken [$inst getName] $label
    dict set gate_of $label $inst
    dict set anchor_of $label [list $distance $group]
    dict set function_of $label $function
    dict set new_nets $label [odb::dbNet_create [block] eco31_$label]
  }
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
dict for {function gates} $functions {
  foreach gate $gates {
    lassign $gate label kind pins
    set inst [dict get $gate_of $label]
    $inst setDoNotTouch 0
    move_pin [$inst findITerm [expr {$kind in {mux2 xor2} ? "X" : "Y"}]] [dict get $new_nets $label]
    foreach {pin name} $pins {
      set net [source_net $name]
      move_pin [$inst findITerm $pin] $net
      lappend connections [list $function $label [$inst getName] $pin [$net getName]]
    }
    $inst setDoNotTouch 1
  }
}

foreach entry $rewired {
  lassign $entry inst pin name
  set net [source_net $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  move_pin [$inst findITerm $pin] $net
  $inst setDoNotTouch $held
  set function [expr {[string match new:* $name] ? [dict get $function_of [string range $name 4 end]] : "load_gray"}]
  lappend connections [list $function rewired [$inst getName] $pin [$net getName]]
}

# =============================================================================
# Routing
# =============================================================================

# Wires of every net whose pins changed go, and only those nets are routed.
# Antennas are cured with metal bridges alone, since a diode would be a new
# cell.
foreach name [dict keys $touched] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $report_dir/drc.rpt -verbose 1 -bridge_antennas
set antenna_nets [check_antennas -report_file $report_dir/antennas_route.txt]
if {$antenna_nets > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1 -bridge_antennas
}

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
  fault "cells changed by the route: [lrange $changed_cells 0 9]"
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
      report_checks -scene $name -path_delay $check -through [get_nets eco31_*] \
        -group_path_count 4 -endpoint_path_count 1 -fields {slew capacitance fanout}
    }
  }
}
endpoint_slack $report_dir/touched_slack.txt "3.1" $endpoints

# Gate table and connections
set report [open $report_dir/eco.txt w]
puts $report [format "%-16s %-20s %-6s %-26s %-6s %12s" function net kind "spare cell" group "to joined um"]
dict for {function gates} $functions {
  foreach gate $gates {
    lassign $gate label kind pins
    lassign [dict get $anchor_of $label] distance group
    puts $report [format "%-16s %-20s %-6s %-26s %-6s %12.1f" $function eco31_$label $kind \
      [[dict get $gate_of $label] getName] $group $distance]
  }
}
puts $report ""
puts $report [format "%-16s %-20s %-34s %-4s %s" function gate cell pin net]
foreach entry $connections {
  puts $report [format "%-16s %-20s %-34s %-4s %s" {*}$entry]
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
  if {[dict exists $taken [$inst getName]]} {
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
set groups_used [lsort -unique -integer [lmap label [dict keys $anchor_of] {lindex [dict get $anchor_of $label] 1}]]
puts $report [format "spare gates used      %8d in groups %s" [dict size $taken] [join $groups_used {, }]]
puts $report [format "used gate area        %8.1f um2" $used_area]
puts $report [format "spare area left       %8.0f um2, %.2f %% of standard cell area" $spare_area \
  [expr {100.0 * $spare_area / $standard_area}]]
puts $report [format "groups with free gates %7d" [dict size $free_centres]]
puts $report [format "worst register reach  %8.1f um (%s)" $worst $worst_name]
puts $report ""
set rerouted [open $report_dir/rerouted_nets.txt w]
puts $rerouted [join [lsort [dict keys $touched]] "\n"]
close $rerouted
puts $report [format "nets rerouted  %8d" [dict size $touched]]
puts $report [format "drc markers    %8d" [detailed_route_num_drvs]]
puts $report [format "antenna nets   %8d" [check_antennas]]
puts $report [format "cells changed  %8d" [llength $changed_cells]]
close $report
