# =============================================================================
# macros.tcl : Baryte-TRK SRAM placement and northeast keep-out
# =============================================================================

# The SRAM pins lie on the lower long edge, so R0 faces them south and MX north.
# Each entry holds the level, the orientation and the lower left corner in core
# coordinates, worked out from the core size.
proc macro_plan {width height} {
  global macro_halo pin_channel keepout_size
  set win [macro_size u_win0]
  set ctx [macro_size u_ctx0]
  set tb  [macro_size u_tb0]
  lassign $win win_w win_h
  lassign $ctx ctx_w ctx_h
  lassign $tb  tb_w  tb_h

  # North edge, pins south
  set north_y [expr {$height - $ctx_h}]
  lappend plan [list u_ctx0 R0 0.0 $north_y]
  lappend plan [list u_ctx1 R0 [expr {$ctx_w + $macro_halo}] $north_y]

  # East column below the keep-out, u_ctx4 facing south under a shared channel
  set east_x [expr {$width - $ctx_w}]
  set top [expr {min($height - $keepout_size - $macro_halo, $north_y - $pin_channel)}]
  set ctx2_y [expr {$top - $ctx_h}]
  set ctx3_y [expr {$ctx2_y - $pin_channel - $ctx_h}]
  set ctx4_y [expr {$ctx3_y - $macro_halo - $ctx_h}]
  lappend plan [list u_ctx2 R0 $east_x $ctx2_y]
  lappend plan [list u_ctx3 MX $east_x $ctx3_y]
  lappend plan [list u_ctx4 R0 $east_x $ctx4_y]

  # South edge, pins north
  lappend plan [list u_win0 MX 0.0 0.0]
  lappend plan [list u_win1 MX [expr {$width - $win_w}] 0.0]

  # West column over the pin edge of u_win0, sharing one pin channel
  set tb1_y [expr {$win_h + $pin_channel}]
  set tb0_y [expr {$tb1_y + $tb_h + $pin_channel}]
  lappend plan [list u_tb1 MX 0.0 $tb1_y]
  lappend plan [list u_tb0 R0 0.0 $tb0_y]
  return $plan
}

proc macro_size {level} {
  set master [[find_macro $level] getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Boxes in core coordinates that must keep the halo, or the pin channel where
# pin edges face each other
proc macro_plan_faults {width height plan} {
  global macro_halo pin_channel keepout_size
  set boxes {}
  set faults {}
  foreach entry $plan {
    lassign $entry level orient x y
    lassign [macro_size $level] w h
    set pin_side [expr {$orient eq "R0" ? "south" : "north"}]
    lappend boxes [list $level $x $y [expr {$x + $w}] [expr {$y + $h}] $pin_side]
    if {$x < -0.001 || $y < -0.001 || $x + $w > $width + 0.001 || $y + $h > $height + 0.001} {
      lappend faults "$level leaves the core"
    }
  }
  lappend boxes [list keep-out [expr {$width - $keepout_size}] [expr {$height - $keepout_size}] $width $height none]
  foreach a $boxes {
    foreach b $boxes {
      lassign $a name_a ax0 ay0 ax1 ay1 pins_a
      lassign $b name_b bx0 by0 bx1 by1 pins_b
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set need $macro_halo
      if {$gap_x < 0 && (($pins_a eq "south" && $ay0 >= $by1) || ($pins_a eq "north" && $ay1 <= $by0)
                         || ($pins_b eq "south" && $by0 >= $ay1) || ($pins_b eq "north" && $by1 <= $ay0))} {
        set need $pin_channel
      }
      if {max($gap_x, $gap_y) < $need - 0.001} {
        lappend faults [format "%s and %s are %.1f um apart, %.0f needed" $name_a $name_b [expr {max($gap_x, $gap_y)}] $need]
      }
    }
  }
  return $faults
}

# Smallest square core that takes the north row beside the keep-out
proc macro_plan_min_side {} {
  global macro_halo keepout_size
  lassign [macro_size u_ctx0] ctx_w
  return [expr {2.0 * $ctx_w + 2.0 * $macro_halo + $keepout_size}]
}

proc place_macros {} {
  global macro_halo keepout_size keepout_layers
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set width  [to_um [expr {$core_x1 - $core_x0}]]
  set height [to_um [expr {$core_y1 - $core_y0}]]
  set plan [macro_plan $width $height]
  set faults [macro_plan_faults $width $height $plan]
  if {[llength $faults]} {
    error "SRAM plan does not fit a core of [format %.1f $width] um (at least [format %.1f [macro_plan_min_side]] um needed): [join $faults {; }]"
  }

  set ::macro_plan_placed $plan
  foreach entry $plan {
    lassign $entry level orient x y
    set inst [find_macro $level]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [expr {[to_um $core_x0] + $x}] [expr {[to_um $core_y0] + $y}]]
    $inst setPlacementStatus FIRM
    puts [format "macro %-7s %-40s %-2s at %8.2f %8.2f (core)" $level [$inst getName] $orient $x $y]
  }

  # Keep-out without cells, rows or Metal1 to Metal5 shapes but fill
  set x0 [expr {$core_x1 - [to_dbu $keepout_size]}]
  set y0 [expr {$core_y1 - [to_dbu $keepout_size]}]
  set blockage [odb::dbBlockage_create [block] $x0 $y0 $core_x1 $core_y1]
  foreach name $keepout_layers {
    odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $name] $x0 $y0 $core_x1 $core_y1
  }
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
  trim_rows $x0 $y0 $core_x1 $core_y1
}

# Read registers of each SRAM, and the gates between its outputs and them, are
# held to the pin channel, since the read data arrive about 1 ns before the edge
proc fence_read_registers {} {
  global pin_channel
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set regions {}
  foreach entry $::macro_plan_placed {
    lassign $entry level orient
    set macro [find_macro $level]
    set box [$macro getBBox]
    if {$orient eq "R0"} {
      set y0 [expr {max($core_y0, [$box yMin] - [to_dbu $pin_channel])}]
      set y1 [$box yMin]
    } else {
      set y0 [$box yMax]
      set y1 [expr {min($core_y1, [$box yMax] + [to_dbu $pin_channel])}]
    }
    set key [list [$box xMin] $y0 [$box xMax] $y1]
    if {![dict exists $regions $key]} {
      set region [odb::dbRegion_create [block] read_$level]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region {*}$key
      dict set regions $key [odb::dbGroup_create $region read_$level]
    }
    set group [dict get $regions $key]
    lassign [read_register_cone $macro] flops gates
    foreach inst [concat $flops $gates] {
      $group addInst $inst
    }
    puts "read registers: $level [llength $flops] flops, [llength $gates] gates in [$group getName]"
  }
}

# Flops whose data input the macro's outputs reach through at most three gates,
# and the flops that only steer those gates
proc read_register_cone {macro} {
  set flops {}
  set gates {}
  set seen [dict create]
  set pending {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set seen [$inst getName] 1
          lappend flops $inst
        }
      } elseif {[$master getType] eq "CORE" && $depth < 3} {
        dict set seen [$inst getName] 1
        lappend gates $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }

  # Flops that only steer the cone, such as the read enable
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set driver [read_cone_driver $net]
      if {$driver eq "" || [dict exists $seen [$driver getName]] || ![[$driver getMaster] isSequential]} {
        continue
      }
      set inside 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![dict exists $seen [[$load getInst] getName]]} {
          set inside 0
        }
      }
      if {$inside} {
        dict set seen [$driver getName] 1
        lappend flops $driver
      }
    }
  }
  return [list $flops $gates]
}

proc read_cone_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Rows that reach into a box at the east edge of the core end at its west side
proc trim_rows {x0 y0 x1 y1} {
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    set origin [$row getOrigin]
    set sites [expr {([$box xMin] < $x0) ? ($x0 - [$box xMin]) / $spacing : 0}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create [block] $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $spacing
    }
  }
}
