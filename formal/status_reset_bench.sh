#!/bin/bash
# ============================================================================
# status_reset_bench.sh    Bench on a copy of lbf_cdc.sv, reset runs
# ============================================================================

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 CDC_FILE TB_FILE OBJ_DIR [RUN ...]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cdc=$(realpath "$1")
bench=$(realpath "$2")
obj=$(realpath -m "$3")
shift 3
jobs=${JOBS:-3}

# Bench build, as in sign-off, with the copy and bench given
rtl=(rtl/lbf_pkg.sv rtl/lib/lbf_sram_64x64.sv rtl/lib/lbf_sram_32x46.sv
     rtl/lib/lbf_clock_gate.sv rtl/lib/lbf_sync2.sv rtl/lib/lbf_reset_sync.sv
     rtl/lbf_ingress.sv rtl/lbf_cov_acc.sv rtl/lbf_lane.sv rtl/lbf_recip.sv
     rtl/lbf_update_ctrl.sv rtl/lbf_weight_ctrl.sv rtl/lbf_sched.sv
     rtl/lbf_beam.sv rtl/lbf_apb_regs.sv)
cd "$root"
mkdir -p "$obj"

if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
       -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$obj" --cc --main --exe \
       --prefix Vbench --top-module lbf_tb -o bench \
       --x-initial unique --x-assign unique \
       --output-groups 4 --output-split-cfuncs 1000 \
       -I"$root/tb" -I"$root/rtl" -I"$root/rtl/lib" -I"$root" \
       rtl/macros/fakeregfile_32x46.sv rtl/macros/fakeregfile_64x64.sv \
       tb/cells/icg_model.sv "${rtl[@]}" "$cdc" rtl/libourne_bf.sv \
       tb/lbf_tb_pkg.sv "$bench" > "$obj/build.log" 2>&1; then
  echo "FAILED: bench build, see $obj/build.log"
  exit 1
fi

if ! make -s -C "$obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
       > "$obj/compile.log" 2>&1; then
  echo "FAILED: bench compile, see $obj/compile.log"
  exit 1
fi

# Reset runs
status=0
for run in "$@"; do
  prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$obj/bench" +verilator+seed+1 +test="$run" +period_ns=0.909 \
    > "$obj/$run.log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$obj/$run.log" | tail -n 1 || true)
  first=$(grep -m 1 '^ERROR' "$obj/$run.log" || true)
  echo "$run: ${verdict:-no BENCH line}${first:+, first: $first}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
