# =============================================================================
# settings.tcl : Baryte-TRK-C layout settings over those of Baryte-TRK
# =============================================================================

# Every stage setting of Baryte-TRK holds, and the stage scripts of
# flow/baryte serve this part too
source [file join [file dirname [info script]] ../baryte/settings.tcl]
set design_scripts    baryte

# Floorplan
# The smaller SRAMs leave the die pad-limited. The pads keep release 1.0's
# order, cells and sides, and the pad script spreads them between the corners
# of this die with gaps of whole 1 um sites. The west side's 24 pads of 80 um
# and their 25 gaps of at least 1 um need 1,945 um between the corners, which
# end 320 um from the die edge, so the die needs at least 2,585 um. A side of
# 2,590 um leaves west gaps of 1 um. The core is centred in the die, and the
# floorplan stage prints its utilization beside the outline that 53% needs.
set die_side          2590.0
set core_rows         473
set core_sites        3725

# Spare cells
# The 300 um grid lands on 36 rows of this core, 1.5% of the cell area in
# single groups. A pitch of 260 um lands on 49, 2.05%, and leaves a register
# at most 184 um from a grid point.
set spare_pitch       260.0

# Power
# The keep-out's west edge lies 1,488 um into this core, on the east edge of the
# seventeenth mesh stripe, whose via stacks to the rails then reach 10 nm into
# it. Stripes 3 um further west keep them out.
set mesh_offset       42.0
