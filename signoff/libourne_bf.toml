# ============================================================================
# libourne_bf.toml    Sign-off configuration of the block at 1.1 GHz
# ============================================================================

include  = ["signoff/libourne_bf.limits.toml", "signoff/libourne_bf.common.toml"]
design   = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "909" }

# ----------------------------------------------------------------------------
# Goals of the project
# ----------------------------------------------------------------------------

# Power at the workload (the whole run of test=workload, mode func, TT),
# register files' fixed adder included: the target of release 1.3
[[goal]]
figure = "power_mw"
max    = 40.0
