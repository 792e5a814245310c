# =============================================================================
# floorplan.tcl : outline, pad ring, SRAMs, scan swap and power grid
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/$design/macros.tcl

# Netlist
set netlist $::env(LAYOUT_NETLIST)
read_views [netlist_macros $netlist]
read_verilog $netlist
link_design $top_module
read_sdc $::env(LAYOUT_SDC)
set_layer_values
set_dont_use $dont_use_cells

# Core outline of release 1.0, held so that every revision stays pin
# compatible. The utilization that the netlist gives is reported below and
# held to its target by the floorplan check.
lassign [cell_areas] standard_area macro_area
set scan_area [scan_swap_area]
set cell_area [expr {$standard_area + $scan_area + $macro_area}]
set site [find_site $place_site]
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set rows $core_rows
set sites $core_sites
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin [expr {$core_ring_space + $pad_length + $bondpad_size + $seal_ring_offset}]

# Core origin on the site grid, square die in whole microns
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
set die_side [expr {ceil(max($core_x * 2.0 + $core_width, $core_y * 2.0 + $core_height))}]
puts [format "floorplan: cells %.0f um2 (standard %.0f, scan swap %.0f, macros %.0f), utilization %.2f%%" \
  $cell_area $standard_area $scan_area $macro_area [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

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
source $flow_dir/$design/pads.tcl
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
