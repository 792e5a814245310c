# =============================================================================
# pads.tcl : Baryte-TRK pad ring order and placement
# =============================================================================

# Pad order per side
set pads(west) {
  u_pad_cmd_out_frame
  u_pad_cmd_out_data_7 u_pad_cmd_out_data_6 u_pad_cmd_out_data_5 u_pad_cmd_out_data_4
  u_pad_cmd_out_clk
  u_pad_cmd_out_data_3 u_pad_cmd_out_data_2 u_pad_cmd_out_data_1 u_pad_cmd_out_data_0
  u_pad_iovdd_0 u_pad_iovss_0 u_pad_vdd_0 u_pad_vss_0
  u_pad_link_in_data_7 u_pad_link_in_data_6 u_pad_link_in_data_5 u_pad_link_in_data_4
  u_pad_link_in_clk
  u_pad_link_in_data_3 u_pad_link_in_data_2 u_pad_link_in_data_1 u_pad_link_in_data_0
  u_pad_link_in_frame
}
set pads(north) {
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
  u_pad_iovdd_1 u_pad_iovss_1 u_pad_vdd_1 u_pad_vss_1 u_pad_vdd_2 u_pad_vss_2
  u_pad_rst_n u_pad_irq
}
set pads(east) {
  u_pad_vdd_3 u_pad_vss_3 u_pad_iovdd_2 u_pad_iovss_2 u_pad_vdd_4 u_pad_vss_4
}
set pads(south) {
  u_pad_scan_in_3 u_pad_scan_in_2 u_pad_scan_in_1 u_pad_scan_in_0
  u_pad_scan_out_3 u_pad_scan_out_2 u_pad_scan_out_1 u_pad_scan_out_0
  u_pad_test_mode u_pad_scan_en
  u_pad_iovdd_3 u_pad_iovss_3 u_pad_vdd_5 u_pad_clk u_pad_vss_5
  u_pad_scan_in_7 u_pad_scan_in_6 u_pad_scan_in_5 u_pad_scan_in_4
  u_pad_scan_out_7 u_pad_scan_out_6 u_pad_scan_out_5 u_pad_scan_out_4
}

# West and east are listed from north to south, north and south from west to east
set pad_rows {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH}
set pad_descending {west 1 north 0 east 1 south 0}

# Supply pins of the pad ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$bondpad_size + $seal_ring_offset}]

# Pads spaced evenly between the corners, gaps in whole sites
set die [[block] getDieArea]
set row_length [expr {[to_um [$die dx]] - 2.0 * ($bondpad_size + $seal_ring_offset + $pad_length)}]
foreach {side row} $pad_rows {
  set names $pads($side)
  set count [llength $names]
  set pad_width 0.0
  foreach name $names {
    set pad_width [expr {$pad_width + [to_um [[[find_inst $name] getMaster] getWidth]]}]
  }
  set gap [expr {floor(($row_length - $pad_width) / ($count + 1))}]
  if {$gap < 1.0} {
    error "the $side side needs [format %.1f [expr {$pad_width + $count + 1}]] um between the corners and has [format %.1f $row_length]"
  }
  set start [expr {floor(($row_length - $pad_width - ($count - 1) * $gap) / 2.0)}]
  if {[dict get $pad_descending $side]} {
    set names [lreverse $names]
  }
  set position [expr {$bondpad_size + $seal_ring_offset + $pad_length + $start}]
  foreach name $names {
    place_pad -row $row -location $position $name
    set position [expr {$position + [to_um [[[find_inst $name] getMaster] getWidth]] + $gap}]
  }
}

# Corners, fillers and bond pads
place_corners $io_corner_cell
foreach {side row} $pad_rows {
  place_io_fill -row $row {*}$io_filler_cells
}
connect_by_abutment
set pad_cells {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $bondpad_cell -offset [list 5.0 [expr {-$bondpad_size}]] $pad_cells
remove_io_rows
