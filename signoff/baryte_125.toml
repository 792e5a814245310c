# =============================================================================
# baryte_125.toml : sign-off configuration of the 125 MHz grade
# =============================================================================

include = ["signoff/baryte_125.limits.toml", "signoff/baryte_common.toml"]
design  = "design_125.json"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_NS = "8.0" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CLK_PERIOD_NS = "8.0" }

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]
vars = { CLK_PERIOD_NS = "8.0" }

# =============================================================================
# Goals
# =============================================================================

# Burst power limit of revision 3.0, 10% below release 2.0's 78.4 mW
[[goal]]
figure = "power_mw"
max = 70.5
