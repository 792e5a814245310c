# =============================================================================
# settings.tcl : Baryte-TRK layout settings by stage
# =============================================================================

# Design
set top_module        baryte_chip
set clock_name        clk
set thread_limit      8

# Floorplan
# The die and pad ring of release 1.0 stay, so that every revision is pin
# compatible. The core is sized by rows and sites for 53% utilization and
# changes only here, from the figures that the floorplan stage prints.
# Revision 3.0 resized it from the 2,018.40 x 2,018.52 um of releases 1.0 to
# 2.0 once its standard cells fell below the utilization window, and centred it
# in the die.
set die_side          2783.0
set core_utilization  0.53
set core_rows         525
set core_sites        4134
set core_offset       {0.0 0.0}
set core_ring_space   60.0
set pad_length        180.0
set bondpad_size      70.0
set seal_ring_offset  70.0
set place_site        CoreSite
set track_pitch_x     0.48
set track_pitch_y     0.42
set signal_layers     Metal2-Metal5
set track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}

# Macros
# A 40 um halo on both sides leaves 60 um of rows in a 140 um shared pin
# channel, room for the read registers and their buffers
set macro_halo        40.0
set pin_channel       140.0
set keepout_size      300.0
set keepout_layers    {Metal1 Metal2 Metal3 Metal4 Metal5}

# Pad ring
set io_filler_cells   {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set io_corner_cell    sg13g2_Corner
set bondpad_cell      bondpad_70x70

# Power
set core_ring_width   10.0
set core_ring_gap     3.0
set core_ring_offset  8.0
set mesh_width        6.0
set mesh_pitch        90.0
set mesh_offset       45.0
set macro_strap_width 2.0
set macro_strap_pitch 60.0

# Scan
set scan_chains       8
set scan_exclude      {*stage1*}
set scan_cells        {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_in_pad       u_pad_scan_in_%d
set scan_out_pad      u_pad_scan_out_%d
set scan_enable_pad   u_pad_scan_en
set scan_buffer       sg13g2_buf_4
set scan_fanout       8
# Registers behind one clock gate are stitched in one run within each chain
set scan_gate_runs    1
set clock_gate_cell   sg13g2_slgcp_1

# Placement
set place_density     0.62
set place_seed        1

# Pads would serve as buffers, and clock gates come only from the RTL
set dont_use_cells    {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Spare cells
# One group on every grid point that lands on a row, repeated until the groups
# hold the share of cell area. A pitch of 300 um leaves a register at most
# 212 um from a grid point.
set spare_pitch       300.0
set spare_share       0.02
set spare_reach       250.0
set spare_group       {
  sg13g2_dfrbpq_1 2
  sg13g2_mux2_1   2
  sg13g2_nand2_1  4
  sg13g2_nor2_1   4
  sg13g2_a21oi_1  2
  sg13g2_o21ai_1  2
  sg13g2_xor2_1   2
  sg13g2_inv_4    2
  sg13g2_buf_4    2
}
set spare_tie_cell    sg13g2_tielo
set spare_tie_fanout  8

# Clock tree and repair
# Sink clusters of 8, the Liberty fanout limit, each driven by a buf_4. Left
# to pick their own drivers, the leaves took 494 buf_8 and 31 buf_16 for six
# or seven sinks each. With buf_4 leaves and buf_4 to buf_16 above them the
# tree drew 10.06 mW instead of 11.18 mW over the burst, at 0.14 ns of skew
# instead of 0.27 ns (run 022).
set clock_leaf_fanout 8
set clock_leaf_buffer sg13g2_buf_4
set clock_buffers     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_skew    0.150
# Hold margins from the measured erosion of endpoint slack between each stage
# and sign-off's extraction (specification, section 15.4)
set hold_margin       0.050

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell      sg13g2_antennanp
set antenna_margin    10
set decap_cells       {sg13g2_decap_8 sg13g2_decap_4}
set decap_share       0.62

# Finish
set filler_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
