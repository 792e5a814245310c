# =============================================================================
# baryte_eco31.toml : revision 3.1 metal ECO, 117.6 MHz grade
# =============================================================================

include = ["signoff/baryte.limits.toml", "signoff/baryte_common.toml"]
design  = "$eco/design.json"

# =============================================================================
# Layout
# =============================================================================

# The patched copy of the RTL, model and bench, its synthesis, and the ECO's
# final layout on the release 3.0 database
[vars]
eco = "build/eco31"

[files]
synth = "$eco/synth/baryte.v"
def   = "$eco/final/baryte.def"
gds   = "$eco/final/baryte.gds"

# A metal-only change of the release 3.0 final layout: base layers, placement,
# clock tree and the grid on the top metals stay as they are
[frozen]
start  = "build/baryte/final/baryte.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2"]
reason = "revision 3.1 rewires spare gates of release 3.0 in metal alone, so that parts can be made from the 3.0 base-layer masks"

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

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# Burst power of this grade, recorded without a bound
[[goal]]
figure = "power_mw"
