# =============================================================================
# baryte_c.toml : sign-off configuration of Baryte-TRK-C at 117.6 MHz
# =============================================================================

include = ["signoff/baryte_c.limits.toml", "signoff/baryte_common.toml"]
design  = "design_c.json"

# =============================================================================
# Layout
# =============================================================================

# CI judges the placed layout with -D layout=build/baryte_c/place/placed
[vars]
layout = "build/baryte_c/final/baryte_c"

[files]
synth = "build/baryte_c/synth/baryte_c.v"
def   = "$layout.def"
gds   = "build/baryte_c/final/baryte_c.gds"

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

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
plusargs = ["+test=walk_c"]

# SPI transfers that a reset meets and a write whose spi_cs_n rises at once
# after edge 40, with the part's ID
[[extra_bench]]
top      = "spi_reset_tb"
files    = ["tests/spi_reset_tb.sv"]
plusargs = ["+id=42540504"]

# =============================================================================
# Goals
# =============================================================================

# Burst power of this grade, recorded without a bound
[[goal]]
figure = "power_mw"

# =============================================================================
# Decks
# =============================================================================

# The kit's extra rules run on one core and take most of the DRC run on this
# die. They judge every ordinary run; a release run of more than
# 10,000 cells leaves them out by the command's own rule.
[decks]
extra_rules = true
