# =============================================================================
# layout_hooks.tcl : laypnr options of the layout flow's repairs
# =============================================================================

# Every hold repair takes -hold_missed_only. Without it laypnr's repair_timing
# also pads ends that already meet the margin: in the post-route stage of
# release 3.0 that put in 1,626 of the 2,165 hold buffers, where 29 bring
# every end to the margin (run 028).
set hold_repair_options {-hold_missed_only}
