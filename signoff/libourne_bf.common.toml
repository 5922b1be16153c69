# ============================================================================
# libourne_bf.common.toml    Sign-off settings shared by both speed grades
# ============================================================================

[files]
synth = "build/synth/libourne_bf.v"
def   = "build/flow/final.def"
gds   = "build/flow/libourne_bf.gds"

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
reason = "scan flops are swapped after the floorplan and stitched after global placement"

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
