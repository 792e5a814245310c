# =============================================================================
# clocks.tcl : Baryte-TRK clock tree plan
# =============================================================================

# The tree builder balances three trees: clk from its pad (registers, the lane
# clock gate and its gated branch), link_clk and spi_clk behind the test clock
# muxes of clock_ctrl. Some clock pins are taken off before the trees are built
# and hung on them afterwards, each through a buffer of its own.
#
#   SRAM clock pins     on clk, ahead of the SRAM's read registers by
#                       sram_clock_advance, since the read data arrives
#                       6.5 ns after the clock and the inputs need 0.85 ns
#                       of hold at the slow corner
#   test clock inputs   A1 of both muxes, early enough on clk that the link
#                       and SPI registers meet the core registers in shift
#   cmd_out_clk pad     on the root net of the link clock tree
#
# Targets are aimed with placement estimates, which read the tree slower than
# extraction does.

set sram_clock_pins    {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set sram_clock_advance 0.800
set clock_pin_buffer   sg13g2_buf_8
set clock_root_pad     u_pad_clk
set forwarded_pad      u_pad_cmd_out_clk
set test_clock_muxes   {u_link_mux u_spi_mux}
set test_clock_cell    sg13g2_mux2_2

proc find_hier_inst {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc sram_levels {} {
  set levels {}
  foreach inst [[block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]
        && [regexp {\.(u_(win|ctx|tb)\d+)\.} [$inst getName] -> level]} {
      lappend levels $level
    }
  }
  return [lsort $levels]
}

# Pins move to a new buffer placed at their centre, moved out of any macro
# towards the nearest row
proc detach_clock_pins {name iterms} {
  global clock_pin_buffer
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $clock_pin_buffer] $name]
  set net [odb::dbNet_create [block] ${name}_net]
  set sx 0
  set sy 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    if {[catch {$iterm getAvgXY} position] || ![lindex $position 0]} {
      lassign [inst_center [$iterm getInst]] x y
    } else {
      lassign $position found x y
    }
    incr sx $x
    incr sy $y
  }
  [$buffer findITerm X] connect $net
  lassign [nearest_row_point [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc detach_clock_plan {} {
  global sram_clock_pins forwarded_pad test_clock_muxes test_clock_cell
  set plan {}

  # Test clock muxes keep the cell that the mode constraints name, and
  # dont_touch keeps them so once their trees stand
  foreach mux $test_clock_muxes {
    set inst [find_hier_inst *u_clock_ctrl.$mux.u_cell]
    if {[[$inst getMaster] getName] ne $test_clock_cell} {
      $inst swapMaster [[ord::get_db] findMaster $test_clock_cell]
    }
    set buffer [detach_clock_pins clock_test_$mux [list [$inst findITerm A1]]]
    lappend plan test $mux $buffer
  }

  foreach level [sram_levels] {
    set macro [find_macro $level]
    set iterms {}
    foreach pin $sram_clock_pins {
      set iterm [$macro findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend iterms $iterm
      }
    }
    set buffer [detach_clock_pins clock_sram_$level $iterms]
    lappend plan sram $level $buffer
  }

  set pad_input [[find_inst $forwarded_pad] findITerm c2p]
  set link_root [$pad_input getNet]
  $pad_input disconnect
  lappend plan pad $forwarded_pad $link_root
  return $plan
}

# Nets of the clk tree above the clock gate and the muxes, reached from the
# pad through buffers alone. The buffers of the plan's own pins are left out,
# since a load hung on them after their latency was set would delay them.
proc clock_trunk_nets {} {
  global clock_root_pad
  set nets [list [[[find_inst $clock_root_pad] findITerm p2c] getNet]]
  set trunk {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend trunk $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE"
          && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && ![string match clock_test_* [$inst getName]] && ![string match clock_sram_* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $trunk
}

# Late arrival of a clock at the slow corner
proc pin_arrival {iterm {clock clk}} {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  foreach arrival [clock_arrivals $pin slow] {
    if {[lindex $arrival 0] eq $clock} {
      return [lindex $arrival 2]
    }
  }
  error "$clock does not reach $pin"
}

proc mean_arrival {iterms {clock clk}} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival $iterm $clock]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# Trunk nets with room for one more load, ranked by how close their arrival
# plus the way to the buffer comes to the target. Ways over
# clock_repeater_span get repeaters. The pad's own net is left out.
set clock_repeater_span 400.0
set clock_trial_nets    8

proc clock_candidates {buffer target} {
  global clock_leaf_fanout clock_root_pad clock_repeater_span
  lassign [inst_center $buffer] bx by
  set pad_net [[[find_inst $clock_root_pad] findITerm p2c] getNet]
  set candidates {}
  foreach net [clock_trunk_nets] {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads >= $clock_leaf_fanout || $net eq $pad_net} {
      continue
    }
    lassign [inst_center [$driver getInst]] dx dy
    set distance [to_um [expr {abs($dx - $bx) + abs($dy - $by)}]]
    set repeaters [expr {int($distance / $clock_repeater_span)}]
    set estimate [expr {[pin_arrival $driver] + 0.15 * ($repeaters + 1) + 0.0003 * $distance}]
    set score [expr {abs($estimate - $target) + 0.0002 * $distance}]
    lappend candidates [list $score $net $dx $dy $repeaters]
  }
  if {$candidates eq {}} {
    error "no clock net has room for [$buffer getName]"
  }
  return [lsort -real -index 0 $candidates]
}

# Repeaters evenly along the way, from the buffer back to the trunk
proc connect_clock_buffer {buffer candidate} {
  global clock_pin_buffer
  lassign $candidate score net dx dy repeaters
  lassign [inst_center $buffer] bx by
  set input [$buffer findITerm A]
  set master [[ord::get_db] findMaster $clock_pin_buffer]
  set added {}
  for {set k 1} {$k <= $repeaters} {incr k} {
    set share [expr {double($k) / ($repeaters + 1)}]
    set name [$buffer getName]_repeater$k
    set repeater [odb::dbInst_create [block] $master $name]
    set link [odb::dbNet_create [block] ${name}_net]
    $input connect $link
    [$repeater findITerm X] connect $link
    lassign [nearest_row_point [expr {round($bx + ($dx - $bx) * $share)}] [expr {round($by + ($dy - $by) * $share)}]] x y
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend added $repeater $link
    set input [$repeater findITerm A]
  }
  $input connect $net
  return $added
}

proc disconnect_clock_buffer {buffer added} {
  [$buffer findITerm A] disconnect
  foreach {repeater link} $added {
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $link
  }
}

# The estimate above reads the way from the trunk short, by over a
# nanosecond for the link test clock. The best ranked nets are each tried,
# and the one whose timed arrival at the probe pin comes closest is kept.
proc attach_clock_buffer {buffer target probe {clock clk}} {
  global clock_trial_nets
  set best ""
  foreach candidate [lrange [clock_candidates $buffer $target] 0 [expr {$clock_trial_nets - 1}]] {
    set added [connect_clock_buffer $buffer $candidate]
    estimate_parasitics -placement
    set miss [expr {abs([pin_arrival $probe $clock] - $target)}]
    disconnect_clock_buffer $buffer $added
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $candidate]
    }
  }
  connect_clock_buffer $buffer [lindex $best 1]
  return [lindex $best 1 1]
}

# The read cone may hold the SRAM itself, as the driver of its own outputs
proc read_clock_pins {flops} {
  set pins {}
  foreach flop $flops {
    if {[[$flop getMaster] getType] eq "CORE"} {
      lappend pins [clock_iterm $flop]
    }
  }
  return $pins
}

proc attach_clock_plan {plan} {
  global sram_clock_advance test_clock_cell

  # Register clock pins of clk, and of the link and SPI trees
  set register_pins {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![string match spare_* [$inst getName]]} {
      set iterm [clock_iterm $inst]
      if {$iterm ne "" && [$iterm getNet] ne "NULL"} {
        lappend register_pins $iterm
      }
    }
  }
  estimate_parasitics -placement
  set clock_pins [dict create clk {} link_clk {} spi_clk {}]
  foreach iterm $register_pins {
    set clocks [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] clocks]
    foreach clock [lmap object $clocks {get_name $object}] {
      if {[dict exists $clock_pins $clock]} {
        dict lappend clock_pins $clock $iterm
      }
    }
  }
  set core_latency [mean_arrival [dict get $clock_pins clk]]

  foreach {kind key item} $plan {
    switch $kind {
      pad {
        [[find_inst $key] findITerm c2p] connect $item
      }
      test {
        # The mux and its tree follow A1 as they follow A0. The tree builder
        # may have resized the mux, so it gets its cell back first.
        set mux [find_hier_inst *u_clock_ctrl.$key.u_cell]
        $mux swapMaster [[ord::get_db] findMaster $test_clock_cell]

        # The tree builder may have moved the mux since its buffer was placed
        lassign [inst_center $mux] x y
        lassign [nearest_row_point $x $y] x y
        $item setLocation $x $y
        estimate_parasitics -placement
        set tree [expr {$key eq "u_link_mux" ? "link_clk" : "spi_clk"}]
        set behind [expr {[mean_arrival [dict get $clock_pins $tree] $tree] - [pin_arrival [$mux findITerm A0] $tree]}]
        set net [attach_clock_buffer $item [expr {$core_latency - $behind}] [$mux findITerm A1] scan_clk]
        $mux setDoNotTouch 1
        estimate_parasitics -placement
        puts [format "clock plan: %s test clock on %s for %.2f ns, reached %.2f ns, %.2f ns ahead of the tree" $key \
          [$net getName] [expr {$core_latency - $behind}] [pin_arrival [$mux findITerm A1] scan_clk] $behind]
      }
      sram {
        lassign [read_register_cone [find_macro $key]] flops
        set pins [read_clock_pins $flops]
        set target [expr {[mean_arrival $pins] - $sram_clock_advance}]
        set net [attach_clock_buffer $item $target [[find_macro $key] findITerm A_CLK]]
        estimate_parasitics -placement
        puts [format "clock plan: %s clock on %s for %.2f ns, reached %.2f ns, %d read registers" $key [$net getName] \
          $target [pin_arrival [[find_macro $key] findITerm A_CLK]] [llength $pins]]
      }
    }
  }
  estimate_parasitics -placement
}

# Reached advance of each SRAM clock over its read registers
proc report_sram_clocks {file} {
  global sram_clock_pins
  set report [open $file w]
  puts $report [format "%-8s %10s %10s %10s" SRAM "clock ns" "reads ns" "ahead ns"]
  foreach level [sram_levels] {
    set macro [find_macro $level]
    lassign [read_register_cone $macro] flops
    set pins [read_clock_pins $flops]
    set clock [pin_arrival [$macro findITerm A_CLK]]
    set reads [mean_arrival $pins]
    puts $report [format "%-8s %10.3f %10.3f %10.3f" $level $clock $reads [expr {$reads - $clock}]]
  }
  close $report
}
