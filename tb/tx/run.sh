#!/bin/bash
# ============================================================================
# run.sh : build and run the transmit unit testbench
# ============================================================================

# Usage: tb/tx/run.sh [+corrupt=NAME]. Builds in build/tx/obj_tb.
# TX_RTL and TX_BUILD point at another RTL copy and build folder, and
# TX_NO_LINT skips lint, for the planted-fault runs. TX_BUILD_ONLY stops
# after the build, so that one image serves many seeds.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TX_BUILD:-$root/build/tx}
rtl=${TX_RTL:-$root/rtl}
mkdir -p "$build"

sources=$(sed "s|^rtl/|$rtl/|" "$root/tb/tx/files.f")

if [ -z "${TX_NO_LINT:-}" ]; then
verilator --lint-only -Wall --timescale 1ps/1ps "$root/tb/tx/lint.vlt" $sources \
  "$root/sim/ecp5/tx_prims.sv" --top-module feed_pair
verilator --lint-only -Wall --timescale 1ps/1ps "$root/tb/tx/lint.vlt" "$rtl/mdp_pkg.sv" \
  "$rtl/tx/rgmii_tx.sv" "$rtl/tx/mac_tail.sv" "$rtl/tx/mac_frame_tx.sv" \
  "$root/sim/ecp5/tx_prims.sv" --top-module mac_frame_tx
fi

verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
  +define+CDC_JITTER --top-module tb_tx -Mdir "$build/obj_tb" $sources \
  "$root/sim/cdc/cdc_skew.sv" "$root/sim/ecp5/tx_prims.sv" \
  "$root/tb/tx/tb_tx.sv" -o tb_tx > "$build/verilator.log" 2>&1 \
  || { tail -30 "$build/verilator.log"; exit 1; }

if [ -n "${TX_BUILD_ONLY:-}" ]; then
  exit 0
fi

"$build/obj_tb/tb_tx" "$@"
