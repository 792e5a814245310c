# =============================================================================
# scan.tcl : scan flop swap, chain stitching and scan enable tree
# =============================================================================

proc scan_excluded {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pad_core_net {pad pin} {
  set iterm [[find_inst $pad] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] ${pad}_$pin]
    $iterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Area that the swap adds, for sizing the core ahead of it
proc scan_swap_area {} {
  global scan_cells
  set db [ord::get_db]
  set added 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_cells [$master getName]] || [scan_excluded [$inst getName]]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_cells [$master getName]]]
    set added [expr {$added + [to_um [$twin getWidth]] * [to_um [$twin getHeight]]
                     - [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $added
}

# Each flop becomes its scan twin under the same name. Its scan input loops
# back from its own output until the chains are stitched.
proc scan_swap {} {
  global scan_cells scan_enable_pad
  set db [ord::get_db]
  set scan_enable [pad_core_net $scan_enable_pad p2c]
  set swapped 0
  set kept {}
  set plain {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_cells $master_name]} {
      if {[string match sg13g2_df* $master_name] && ![scan_excluded $name]} {
        lappend plain $name
      }
      continue
    }
    if {[scan_excluded $name]} {
      lappend kept $name
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename ${name}__old
    set twin [odb::dbInst_create [block] [$db findMaster [dict get $scan_cells $master_name]] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [output_net $twin Q]
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] left out: [join $kept {, }]"
  if {[llength $plain]} {
    error "scan: no scan twin for [llength $plain] flops, such as [lindex $plain 0]"
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![scan_excluded [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a group as a U, up through its west half and down through its east
# half, each half in rows of alternating direction
proc chain_order {flops} {
  set points {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {increasing decreasing} {
    set part [lsort -integer -$direction -index 2 $part]
    set stripe [expr {max(1, int(sqrt([llength $part])))}]
    set flip 0
    for {set i 0} {$i < [llength $part]} {incr i $stripe} {
      set rows [lsort -integer -index 1 [lrange $part $i [expr {$i + $stripe - 1}]]]
      if {$flip} {
        set rows [lreverse $rows]
      }
      set flip [expr {!$flip}]
      foreach point $rows {
        lappend order [lindex $point 0]
      }
    }
  }
  return $order
}

# Split the flops by location into chains of equal length, in two columns of
# chains/2 groups, the lower chain numbers in the west column
proc scan_groups {flops chains} {
  set points {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set total [llength $points]
  set groups {}
  set columns 2
  set per_column [expr {$chains / $columns}]
  set first 0
  for {set column 0} {$column < $columns} {incr column} {
    set column_count [expr {($total * ($column + 1)) / $columns - ($total * $column) / $columns}]
    set column_points [lsort -integer -index 2 [lrange $points $first [expr {$first + $column_count - 1}]]]
    incr first $column_count
    set start 0
    for {set group 0} {$group < $per_column} {incr group} {
      set size [expr {($column_count * ($group + 1)) / $per_column - ($column_count * $group) / $per_column}]
      set members {}
      foreach point [lrange $column_points $start [expr {$start + $size - 1}]] {
        lappend members [lindex $point 0]
      }
      lappend groups $members
      incr start $size
    }
  }
  return $groups
}

# The last flop of a chain may be one without a reset, and it would drive
# scan_out with an unknown value after reset. An AND with test mode holds
# each scan output at 0 in operation.
proc scan_out_gate {chain tail} {
  set master [[ord::get_db] findMaster sg13g2_and2_1]
  set gate [odb::dbInst_create [block] $master scan_out_gate_$chain]
  set gated [odb::dbNet_create [block] scan_out_gated_$chain]
  [$gate findITerm A] connect [output_net $tail Q]
  [$gate findITerm B] connect [pad_core_net u_pad_test_mode p2c]
  [$gate findITerm X] connect $gated
  lassign [inst_center $tail] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gated
}

# Clock gate that drives a register's clock pin directly, before the tree
proc clock_gate_of {inst} {
  global clock_gate_cell
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# The registers of one gate within a chain form one run, placed where the mean
# of their positions along the U falls. Clocks are ideal at this point, so the
# grouping follows gate membership alone.
proc group_by_gate {order} {
  set units {}
  set banks [dict create]
  set index 0
  foreach inst $order {
    set gate [clock_gate_of $inst]
    if {$gate eq ""} {
      lappend units [list $index [list $inst]]
    } else {
      dict lappend banks $gate [list $index $inst]
    }
    incr index
  }
  dict for {gate members} $banks {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend units [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
  }
  set grouped {}
  foreach unit [lsort -real -index 0 $units] {
    lappend grouped {*}[lindex $unit 1]
  }
  return $grouped
}

proc scan_stitch {} {
  global scan_chains scan_in_pad scan_out_pad scan_gate_runs
  set groups [scan_groups [scan_flops] $scan_chains]
  set lengths {}
  set entries 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [pad_core_net [format $scan_in_pad $chain] p2c]
    set order [chain_order [lindex $groups $chain]]
    if {$scan_gate_runs} {
      set order [group_by_gate $order]
    }
    set last_gate ""
    foreach inst $order {
      set gate [clock_gate_of $inst]
      if {$gate ne "" && $gate ne $last_gate} {
        incr entries
      }
      set last_gate $gate
    }
    foreach inst $order {
      [$inst findITerm SCD] disconnect
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst Q]
    }

    # The scan output pad loses its tie-off and takes the gated last flop
    set pad_input [[find_inst [format $scan_out_pad $chain]] findITerm c2p]
    set tie_net [$pad_input getNet]
    $pad_input disconnect
    $pad_input connect [scan_out_gate $chain [lindex $order end]]
    if {$tie_net ne "NULL"} {
      remove_dangling_driver $tie_net
    }
    lappend lengths [llength $order]
  }
  puts "scan: $scan_chains chains of [join $lengths {, }] flops"
  puts "scan: gated banks entered $entries times"
  return $lengths
}

# A net that now only has its driver goes, with the driver if that is a tie cell
proc remove_dangling_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach inst $drivers {
    if {[string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Scan enable gets a tree of its own. Sinks are split by location into groups
# of at most scan_fanout, with one buffer at the centre of each group, level by
# level. Later repairs leave the tree alone.
proc scan_enable_tree {} {
  global scan_enable_pad scan_buffer scan_fanout
  set root [pad_core_net $scan_enable_pad p2c]
  $root setDoNotTouch 0
  set sinks [scan_enable_sinks $root]
  set master [[ord::get_db] findMaster $scan_buffer]
  set level 0
  set buffers 0
  set tree {}
  while {[llength $sinks] > $scan_fanout} {
    set points {}
    foreach iterm $sinks {
      lassign [inst_center [$iterm getInst]] x y
      lappend points [list $iterm $x $y]
    }
    set next {}
    foreach group [split_points $points $scan_fanout] {
      set name "scan_enable_l${level}_[incr buffers]"
      set buffer [odb::dbInst_create [block] $master $name]
      set net [odb::dbNet_create [block] ${name}_net]
      set x 0
      set y 0
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
      }
      [$buffer findITerm X] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $net
      lappend next [$buffer findITerm A]
    }
    set sinks $next
    incr level
  }
  foreach {buffer net} $tree {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
  $root setDoNotTouch 1
  puts "scan: scan enable tree of $buffers buffers in $level levels"
  return $buffers
}

# Sinks of the scan enable, behind any buffers that placement put in. Those
# buffers go, and their loads move to the root net.
proc scan_enable_sinks {root} {
  set sinks {}
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  set outputs {}
  foreach inst $buffers {
    lappend outputs [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
  }
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  return $sinks
}

# Cut along the longer side into full groups of at most size points
proc split_points {points size} {
  set count [llength $points]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set first [expr {min($count, ($groups / 2) * $size)}]
  return [concat [split_points [lrange $points 0 [expr {$first - 1}]] $size] \
                 [split_points [lrange $points $first end] $size]]
}
