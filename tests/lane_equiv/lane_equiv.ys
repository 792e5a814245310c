# =============================================================================
# lane_equiv.ys : miter of the reference and design lane arithmetic
# =============================================================================

# Run from the copies' folder
read_slang reference_lane_rotate.sv reference_lane_discrim.sv design_lane_rotate.sv design_lane_discrim.sv lane_equiv_top.sv --top reference_top --top design_top
proc

# No register may be left in either copy
select -assert-none t:$dff t:$adff t:$dlatch t:$sdff t:$aldff t:$dffe t:$adlatch

miter -equiv -flatten reference_top design_top lane_miter
hierarchy -top lane_miter
synth -flatten -top lane_miter -noabc
aigmap
opt_clean
write_aiger -zinit lane_miter.aig
