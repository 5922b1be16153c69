# ============================================================================
# libourne_bf_1g25.toml    Sign-off configuration of the block at 1.25 GHz
# ============================================================================

# The same layout as libourne_bf.toml, timed and simulated with clk_core at
# 0.800 ns. The locked limits hold as they are, and the grade's own period
# and power are goals.
name     = "libourne_bf-1g25"
include  = ["signoff/libourne_bf.limits.toml", "signoff/libourne_bf.common.toml"]
design   = "design_1g25.json"
patience = 3

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "800" }

# ----------------------------------------------------------------------------
# Goals of the grade
# ----------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.800

# Power at the workload at 1.25 GHz (the whole run of test=workload, mode
# func, TT), register files' fixed adder included
[[goal]]
figure = "power_mw"
max    = 45.0
