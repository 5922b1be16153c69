#!/usr/bin/env python3
# ============================================================================
# status_reset_copies.py    Copies of lbf_cdc.sv without one status reset
# ============================================================================

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCE = ROOT / "rtl" / "lbf_cdc.sv"

# Synchronizers with one flop unreset
SYNC_VARIANTS = """
module lbf_sync2_meta_free (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);
  logic meta;
  always_ff @(posedge clk) begin
    meta <= d;
    if (!rst_n) q <= 1'b0;
    else        q <= meta;
  end
endmodule

module lbf_sync2_q_free (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);
  logic meta;
  always_ff @(posedge clk) begin
    if (!rst_n) meta <= 1'b0;
    else        meta <= d;
    q <= meta;
  end
endmodule
"""


def tie_sync(instance, clock, reset):
    old = f"lbf_sync2 {instance} (\n    .clk   ({clock}),\n    .rst_n ({reset}),"
    new = f"lbf_sync2 {instance} (\n    .clk   ({clock}),\n    .rst_n (1'b1),"
    return [(old, new)]


def swap_sync(instance, clock, module):
    old = f"lbf_sync2 {instance} (\n    .clk   ({clock}),"
    new = f"{module} {instance} (\n    .clk   ({clock}),"
    return [(old, new)]


STATUS_REQ_RESET = (
    "    if (!core_rst_n) begin\n"
    "      status_req_c <= 1'b0;\n"
    "    end else if (!apb_alive_c) begin\n",
    "    if (!apb_alive_c) begin\n",
)

PCLK_BLOCK = (
    "    if (!apb_rst_n) begin\n"
    "      status_ack_p    <= 1'b0;\n"
    "      status_live_p   <= 1'b0;\n"
    "      status_mirror_p <= STATUS_RESET;\n"
    "    end else begin\n"
)


def drop_pclk_reset(line):
    return [(PCLK_BLOCK, PCLK_BLOCK.replace(line, ""))]


COPIES = {
    # One reset each, as in the test plan
    "ack_sync":       tie_sync("u_sync_status_ack", "clk_core", "core_rst_n"),
    "req_core":       [STATUS_REQ_RESET],
    "req_sync":       tie_sync("u_sync_status_req", "pclk", "apb_rst_n"),
    "ack_pclk":       drop_pclk_reset("      status_ack_p    <= 1'b0;\n"),
    "live":           drop_pclk_reset("      status_live_p   <= 1'b0;\n"),
    "mirror":         drop_pclk_reset("      status_mirror_p <= STATUS_RESET;\n"),

    # One flop of a status synchronizer
    "ack_sync_meta":  swap_sync("u_sync_status_ack", "clk_core", "lbf_sync2_meta_free"),
    "ack_sync_q":     swap_sync("u_sync_status_ack", "clk_core", "lbf_sync2_q_free"),
    "req_sync_meta":  swap_sync("u_sync_status_req", "pclk", "lbf_sync2_meta_free"),
    "req_sync_q":     swap_sync("u_sync_status_req", "pclk", "lbf_sync2_q_free"),

    # Views of the other domain's reset, read only by the status channel
    "core_view":      tie_sync("u_sync_core_rst", "pclk", "apb_rst_n"),
    "apb_view":       tie_sync("u_sync_apb_rst", "clk_core", "core_rst_n"),
}


def make_copy(name, text, source):
    # An edit that does not match exactly once would leave the reset in place
    for old, new in COPIES[name]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAILED: copy {name}: edit matches {count} times in {source}")
        text = text.replace(old, new)
    if "_free " in text:
        text += SYNC_VARIANTS
    return text


def main():
    parser = argparse.ArgumentParser(description="Write copies of lbf_cdc.sv without one status reset")
    parser.add_argument("out", type=pathlib.Path, help="folder that receives one folder per copy")
    parser.add_argument("names", nargs="*", help="copies to write, all by default")
    parser.add_argument("--source", type=pathlib.Path, default=SOURCE, help="file to copy")
    args = parser.parse_args()

    text = args.source.read_text()
    for name in args.names or list(COPIES):
        if name not in COPIES:
            sys.exit(f"FAILED: unknown copy {name}")
        copy = make_copy(name, text, args.source)
        if copy == text:
            sys.exit(f"FAILED: copy {name} equals the RTL")
        folder = args.out / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "lbf_cdc.sv").write_text(copy)
        print(f"{name}: {folder / 'lbf_cdc.sv'}")


if __name__ == "__main__":
    main()
