# =============================================================================
# settings.tcl : Baryte-TRK8 layout settings over those of Baryte-TRK
# =============================================================================

# Every stage setting of Baryte-TRK holds, and the stage scripts of
# flow/baryte serve both parts
source [file join [file dirname [info script]] ../baryte/settings.tcl]
set design_scripts    baryte

# Floorplan
# The added kept-set entries take the cells to 53.67% of Baryte-TRK's core,
# so the core is sized again for 53% by the same rule and centred in the die
set core_rows         528
set core_sites        4158

# Clock tree and repair
# The tree and global-route margins of Baryte-TRK hold. SRAM data inputs
# eroded 50 ps from the post-route stage to sign-off on this part's first
# layout (registers 44 ps), so the stage stops below 0.055 ns
set eco_hold_floor    0.055
