# =============================================================================
# baryte_125.toml : sign-off configuration of the 125 MHz grade
# =============================================================================

include = ["signoff/baryte_125.limits.toml", "signoff/baryte_common.toml"]
design  = "design_125.json"

# =============================================================================
# Layout
# =============================================================================

# CI judges the placed layout with -D layout=build/baryte/place/placed
[vars]
layout = "build/baryte/final/baryte"

[files]
synth = "build/baryte/synth/baryte.v"
def   = "$layout.def"
gds   = "build/baryte/final/baryte.gds"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
# Extra bench
# =============================================================================

# The walk case (survivor indices at the start, inside and at the last step of
# the traceback walks) in the locked testbench. The command's bench takes twelve
# runs at most, which the part's other cases fill, so the walk case joins the
# coverage and mutant runs here (not at a release, by the command's rule), and
# the project's own checks run it on the RTL and the netlists.
[[extra_bench]]
top      = "baryte_tb"
files    = ["tb/baryte_tb.sv"]
plusargs = ["+test=walk"]

# SPI transfers that a reset meets and a write whose spi_cs_n rises at once
# after edge 40, with the part's ID. Each entry is a run of its own, and the
# command gives every run the grade's clk period.
[[extra_bench]]
top      = "spi_reset_tb"
files    = ["tests/spi_reset_tb.sv"]
plusargs = ["+id=42540404"]

# =============================================================================
# Goals
# =============================================================================

# Burst power limit of revision 3.0, 10% below release 2.0's 78.4 mW
[[goal]]
figure = "power_mw"
max = 70.5

# =============================================================================
# Decks
# =============================================================================

# The kit's extra rules run on one core and take most of the DRC run on this
# die. They judge every ordinary run of both grades; a release run of more than
# 10,000 cells leaves them out by the command's own rule.
[decks]
extra_rules = true
