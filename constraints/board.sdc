# =============================================================================
# board.sdc : board drivers and loads at the pads
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.000 [all_outputs]
