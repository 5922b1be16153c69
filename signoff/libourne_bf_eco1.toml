# ============================================================================
# libourne_bf_eco1.toml    Sign-off configuration of the block after ECO 1
# ============================================================================

include  = "signoff/libourne_bf_eco1.limits.toml"
design   = "build/eco1/design.json"
patience = 3

# The synthesized netlist is that of the patched sources, so that equiv
# proves the ECO layout against it
[files]
synth = "build/eco1/synth/libourne_bf.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/libourne_bf.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement, the ECO's flops into the chains of their clocks"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain before use"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.commit_req_p", "u_cdc.commit_ack_c", "u_cdc.command_req_p", "u_cdc.command_ack_c",
          "u_cdc.status_req_c", "u_cdc.status_ack_p", "u_cdc.win_req_p", "u_cdc.win_ack_c"]
reason = "four-phase request and acknowledge of the commit, command, status and window-read channels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_rst.rst_n", "u_apb_rst.rst_n"]
reason = "each domain's synchronized reset state, seen by the other domain to end a handshake at once"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.hold_decim_m1", "u_cdc.hold_forget_m", "u_cdc.hold_window_m1", "u_cdc.hold_load_shift",
          "u_cdc.hold_load_min", "u_cdc.hold_steer0", "u_cdc.hold_steer1"]
reason = "commit payload, held from request to acknowledge and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.hold_enable", "u_cdc.hold_reseed", "u_cdc.hold_clear", "u_cdc.hold_auto_reseed"]
reason = "command payload, held from request to acknowledge and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.hold_win_addr", "u_cdc.win_word_c"]
reason = "window-read address and returned word, each held until its handshake ends"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_word_c"]
reason = "status sample, held from request to acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, and the slave tracks setup and access phases from apb_psel and its own response"

# ----------------------------------------------------------------------------
# Frozen release layout
# ----------------------------------------------------------------------------

# The release cells stay where they are, but for the gates of the replaced
# cones that drive nothing any more, which the ECO report lists
# (build/eco1/flow/eco1.rpt). The release fillers on whose sites the new
# cells stand need no entry, since the check does not count fillers.
[frozen]
start  = "build/flow/final.def"
keep   = ["pins", "pin_order", "outline", "placement"]
reason = "the gates of the cones that ECO 1 replaces drive nothing once their registers take the new cones, and are removed"
except = [
          "_081849_", "_092996_", "_092997_", "_092998_", "_092999_", "_093000_",
          "_093001_", "_093002_", "_093003_", "_093004_", "_093005_", "_093006_",
          "_093056_", "_093057_", "_093058_", "_098255_", "_098256_", "_098257_",
          "_098272_", "_098273_", "_098274_", "_098275_", "_098276_", "_098277_",
          "_098508_", "_098591_", "_098592_", "_099230_", "_102014_", "_102015_",
          "_102019_", "_102027_", "_102122_", "_102775_", "_102776_", "_102777_",
          "_102778_", "_102779_", "_102780_", "_102781_", "_102782_", "_105700_",
          "_106420_", "_108153_", "_108394_", "_110241_", "_110242_", "_111188_",
]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Each bound comes from the plan of the change as the ECO stage reported it
# (build/eco1/flow/eco1.rpt) and from the release's own figures (run
# release-timing, signoff --only timing on the release layout). Fillers are
# not counted as cells.

# 7 registers and 156 copied gates
[[goal]]
figure = "cells_added"
max    = 163

# 48 gates of the replaced cones that drive nothing
[[goal]]
figure = "cells_removed"
max    = 48

# No release cell is resized or moved
[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# 446 nets lost their wires in the stage. The router may move wires of
# neighbouring nets to make way, so up to as many again are allowed.
[[goal]]
figure = "nets_rerouted"
max    = 892

# The worst setup path of the release (+29.4 ps, func SS) and its worst
# hold path (+8.3 ps, func FF) lie outside the touched cones, whose ends
# had at least +117 ps of setup and +19 ps of hold in the stage's own timing
[[goal]]
figure = "setup_slack_ns"
min    = 0.029

[[goal]]
figure = "hold_slack_ns"
min    = 0.008

# The 7 new sinks join existing leaf nets among 10,060 clock pins. The
# release's mean clk_core arrival (0.2016 ns, SS) and skew (0.0248 ns) may
# move by 2 ps for the rerouted leaves.
[[goal]]
figure = "clock_latency_ns"
max    = 0.2036

[[goal]]
figure = "clock_skew_ns"
max    = 0.0268
