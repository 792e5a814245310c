# =============================================================================
# decap.tcl : decap cells spread over the free row space
# =============================================================================

# Free stretches of every row, as {row first_site sites}
proc row_gaps {} {
  set taken [dict create]
  foreach inst [[block] getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gaps {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set spacing [$row getSpacing]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set spans {}
    if {[dict exists $taken [$box yMin]]} {
      foreach span [dict get $taken [$box yMin]] {
        if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
          lappend spans $span
        }
      }
    }
    set cursor $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {$start > $cursor} {
        lappend gaps [list $row [expr {($cursor - $x0) / $spacing}] [expr {($start - $cursor) / $spacing}]]
      }
      set cursor [expr {max($cursor, $end)}]
    }
    if {$x1 > $cursor} {
      lappend gaps [list $row [expr {($cursor - $x0) / $spacing}] [expr {($x1 - $cursor) / $spacing}]]
    }
  }
  return $gaps
}

# Decap sites that a gap takes when the given share of it stays free
proc decap_fill {sites free_share widths} {
  set room [expr {$sites - int(ceil($sites * $free_share))}]
  set fill {}
  foreach width $widths {
    while {$room >= $width} {
      lappend fill $width
      incr room -$width
    }
  }
  return $fill
}

# Each gap keeps the same share free, chosen so that the decap area reaches
# the target
proc insert_decap_share {target_area} {
  global decap_cells
  set masters {}
  set widths {}
  foreach name $decap_cells {
    set master [[ord::get_db] findMaster $name]
    lappend masters $master
    lappend widths [expr {[$master getWidth] / [[$master getSite] getWidth]}]
  }
  set site_area [expr {[to_um [[[lindex $masters 0] getSite] getWidth]] * [to_um [[[lindex $masters 0] getSite] getHeight]]}]
  set gaps [row_gaps]

  set low 0.0
  set high 1.0
  for {set step 0} {$step < 16} {incr step} {
    set share [expr {($low + $high) / 2.0}]
    set area 0.0
    foreach gap $gaps {
      foreach width [decap_fill [lindex $gap 2] $share $widths] {
        set area [expr {$area + $width * $site_area}]
      }
    }
    if {$area >= $target_area} {
      set low $share
    } else {
      set high $share
    }
  }

  set count 0
  foreach gap $gaps {
    lassign $gap row first sites
    set spacing [$row getSpacing]
    lassign [$row getOrigin] ox oy
    set x [expr {$ox + $first * $spacing}]
    foreach width [decap_fill $sites $low $widths] {
      set master [lindex $masters [lsearch $widths $width]]
      set inst [odb::dbInst_create [block] $master decap_[incr count]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $oy
      $inst setPlacementStatus PLACED
      incr x [expr {$width * $spacing}]
    }
  }
  puts [format "decap: %d cells, %.1f %% of each gap kept free" $count [expr {100.0 * $low}]]
}

proc report_decap {file empty_area} {
  global decap_cells
  set area 0.0
  set count 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $decap_cells} {
      set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
      incr count
    }
  }
  set report [open $file w]
  puts $report [format "decap cells          %10d" $count]
  puts $report [format "decap area           %10.0f um2" $area]
  puts $report [format "empty after placement %9.0f um2" $empty_area]
  puts $report [format "decap share          %10.1f %%" [expr {100.0 * $area / $empty_area}]]
  close $report
}
