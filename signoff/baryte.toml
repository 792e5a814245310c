# =============================================================================
# baryte.toml : sign-off configuration of the 117.6 MHz grade
# =============================================================================

include = ["signoff/baryte.limits.toml", "signoff/baryte_common.toml"]
design  = "design.json"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_NS = "8.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_NS = "8.5" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CLK_PERIOD_NS = "8.5" }

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]
vars = { CLK_PERIOD_NS = "8.5" }

# =============================================================================
# Goals
# =============================================================================

# Burst power of this grade, recorded without a bound
[[goal]]
figure = "power_mw"
