# =============================================================================
# spares.tcl : spare cell groups on a grid over the rows
# =============================================================================

# Nearest point on any row to a grid point, in database units
proc nearest_row_point {x y} {
  set best ""
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - [to_dbu 20.0])}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

proc spare_grid_points {pitch} {
  lassign [core_box] x0 y0 x1 y1
  set step [to_dbu $pitch]
  set points {}
  set seen [dict create]
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      lassign [nearest_row_point $x $y] px py
      # A grid point inside a macro moves to the row beside it, where the
      # neighbouring grid point may already stand
      set key [list [expr {$px / [to_dbu 50.0]}] [expr {$py / [to_dbu 50.0]}]]
      if {![dict exists $seen $key]} {
        dict set seen $key 1
        lappend points [list $px $py]
      }
    }
  }
  return $points
}

proc spare_tie_net {group index} {
  global spare_tie_cell
  set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $spare_tie_cell] spare_${group}_tie$index]
  set net [odb::dbNet_create [block] spare_${group}_tie${index}_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return [list $tie $net]
}

# Every input of a group is tied low, and its outputs stay open. Flops stay
# free of dont_touch, which would stop the tree builder.
proc place_spare_groups {} {
  global spare_pitch spare_share spare_group spare_tie_fanout
  lassign [cell_areas] standard_area
  set points [spare_grid_points $spare_pitch]
  set group_area 0.0
  foreach {master_name count} $spare_group {
    set master [[ord::get_db] findMaster $master_name]
    set group_area [expr {$group_area + $count * [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  set repeats [expr {max(1, round($spare_share * $standard_area / ($group_area * [llength $points])))}]

  set group 0
  set instances {}
  foreach point $points {
    lassign $point x y
    set members {}
    for {set copy 0} {$copy < $repeats} {incr copy} {
      foreach {master_name count} $spare_group {
        for {set k 0} {$k < $count} {incr k} {
          set name spare_${group}_[string map {sg13g2_ ""} $master_name]_${copy}_$k
          lappend members [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
        }
      }
    }

    set ties 0
    set tie_nets {}
    set loads $spare_tie_fanout
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$loads == $spare_tie_fanout} {
          lassign [spare_tie_net $group [incr ties]] tie net
          lappend members $tie
          lappend tie_nets $net
          set loads 0
        }
        $iterm connect $net
        incr loads
      }
    }

    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend instances $inst
    }
    incr group
  }
  puts "spares: $group groups of [expr {[llength $spare_group] / 2}] kinds, repeated $repeats times"
  return $instances
}

# Distance from every register to the centre of its nearest spare group
proc report_spare_groups {file} {
  global spare_reach
  set centres [dict create]
  set spare_area 0.0
  foreach inst [[block] getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} {
      continue
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    lassign [inst_center $inst] x y
    dict lappend centres $group [list $x $y]
  }
  set groups {}
  dict for {group points} $centres {
    set sx 0.0
    set sy 0.0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend groups [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }

  set worst 0.0
  set worst_name ""
  set registers 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    incr registers
    lassign [inst_center $inst] x y
    set nearest ""
    foreach centre $groups {
      set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }

  set standard_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      set standard_area [expr {$standard_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
  }
  set report [open $file w]
  puts $report [format "groups            %8d" [llength $groups]]
  puts $report [format "spare area        %8.0f um2" $spare_area]
  puts $report [format "standard area     %8.0f um2" $standard_area]
  puts $report [format "spare share       %8.2f %%" [expr {100.0 * $spare_area / $standard_area}]]
  puts $report [format "registers         %8d" $registers]
  puts $report [format "worst distance    %8.1f um (%s)" [to_um $worst] $worst_name]
  puts $report [format "limit             %8.1f um" $spare_reach]
  close $report
  if {[to_um $worst] > $spare_reach} {
    error "spares: $worst_name lies [format %.1f [to_um $worst]] um from the nearest spare group"
  }
}
