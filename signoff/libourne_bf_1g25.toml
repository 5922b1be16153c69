# ============================================================================
# libourne_bf_1g25.toml    Sign-off configuration of the block at 1.25 GHz
# ============================================================================

# The same layout as libourne_bf.toml, timed and simulated with clk_core at
# 0.795 ns, 5 ps under the grade's period of 0.800 ns. The locked limits
# hold as they are, and the grade's own period and power are goals.
#
# Why 0.795 ns: at 0.800 ns a pclk cycle (4.000 ns) is exactly five clk_core
# cycles, so the two clocks never drift in phase, and the testbench's commits
# run, whose handshake sweep wants its requests to meet five of eight
# clk_core phases, meets one at any pclk phase (run release-1.4-grade). At
# 0.795 ns the phase moves 25 ps a pclk cycle, as between clocks that are
# asynchronous in use, and the run meets every phase. Timing and power at
# 0.795 ns are no easier than at 0.800 ns. The fixed phases of 0.800 ns are
# run by make grade-sweeps (43 pclk phases).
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
vars = { CORE_PERIOD_PS = "795" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "795" }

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
