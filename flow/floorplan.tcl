# =============================================================================
# floorplan.tcl : outline, pad ring, SRAMs, scan swap and power grid
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/$design_scripts/macros.tcl

# Netlist
set netlist $::env(LAYOUT_NETLIST)
read_views [netlist_macros $netlist]
read_verilog $netlist
link_design $top_module
read_sdc $::env(LAYOUT_SDC)
set_layer_values
set_dont_use $dont_use_cells

# Cell area, flops counted as their scan twins
lassign [cell_areas] standard_area macro_area
set scan_area [scan_swap_area]
set cell_area [expr {$standard_area + $scan_area + $macro_area}]
set site [find_site $place_site]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# Outline from the settings, and the one that release 1.0's sizing gives for
# this netlist. The settings are changed by hand, so that the outline never
# moves from one run to the next.
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set side [expr {sqrt($cell_area / $core_utilization)}]
set sized_rows [expr {round($side / $row_height)}]
set sized_sites [expr {round($sized_rows * $row_height / $site_width)}]
puts [format "floorplan: cells %.0f um2 (standard %.0f, scan swap %.0f, macros %.0f)" \
  $cell_area $standard_area $scan_area $macro_area]
puts [format "floorplan: outline %d rows x %d sites (%.2f x %.2f um) at %.2f%%, %.0f%% needs %d rows x %d sites" \
  $core_rows $core_sites $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
  [expr {100.0 * $core_utilization}] $sized_rows $sized_sites]

# Core origin on the site and row grid, centred on the point that core_offset
# gives. The sums run in database units, since a core whose row or site count
# differs in parity from 1.0's has its exact origin half way between two grid
# points, and it goes to the lower one.
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
lassign $core_offset offset_x offset_y
set core_x [expr {(([to_dbu $die_side] + 2 * [to_dbu $offset_x] - $core_sites * $site_dbu) / (2 * $site_dbu)) * $site_width}]
set core_y [expr {(([to_dbu $die_side] + 2 * [to_dbu $offset_y] - $core_rows * $row_dbu) / (2 * $row_dbu)) * $row_height}]

# The pad ring, bond pads and seal ring need this margin on every side
set margin [expr {$core_ring_space + $pad_length + $bondpad_size + $seal_ring_offset}]
set spaces [list $core_x $core_y [expr {$die_side - $core_x - $core_width}] [expr {$die_side - $core_y - $core_height}]]
if {[tcl::mathfunc::min {*}$spaces] < $margin - 0.001} {
  error [format "a core of %.2f x %.2f um leaves %s um to the die edges, %.0f needed" \
    $core_width $core_height [join [lmap space $spaces {format %.2f $space}]] $margin]
}

initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks on the cells' grid, counted from the core origin
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
    -x_offset [expr {fmod($core_x, $track_pitch_x)}] -y_offset [expr {fmod($core_y, $track_pitch_y)}]
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# Pad ring and SRAMs
source $flow_dir/$design_scripts/pads.tcl
place_macros

# Scan flops go in before the grid
scan_swap

# Read registers held to their pin channels during placement
fence_read_registers

source $flow_dir/power.tcl

write_stage floorplan

# Reports
lassign [cell_areas] standard_area macro_area
set utilization [expr {($standard_area + $macro_area) / ($core_width * $core_height)}]
set summary [open $report_dir/floorplan.txt w]
puts $summary [format "die           %10.2f x %.2f um" $die_side $die_side]
puts $summary [format "core          %10.2f x %.2f um" $core_width $core_height]
puts $summary [format "core origin   %10.2f %.2f um" $core_x $core_y]
puts $summary [format "standard      %10.0f um2" $standard_area]
puts $summary [format "macros        %10.0f um2" $macro_area]
puts $summary [format "utilization   %10.2f %%" [expr {100.0 * $utilization}]]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $summary [format "macro  %-40s %-3s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [expr {[to_um [$box xMin]] - $core_x}] [expr {[to_um [$box yMin]] - $core_y}]]
  }
}
close $summary
report_to utilization.txt { report_design_area }
