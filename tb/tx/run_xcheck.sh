#!/bin/bash
# ============================================================================
# run_xcheck.sh : four-state transmit check in Icarus
# ============================================================================
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/tx
mkdir -p "$build"
sources=$(sed "s|^rtl/|$root/rtl/|" "$root/tb/tx/files.f")
iverilog -g2012 -o "$build/xcheck.vvp" -s tb_tx_xcheck $sources "$root/sim/ecp5/tx_prims.sv" \
  "$root/tb/tx/tb_tx_xcheck.sv" 2> "$build/xcheck_build.log" \
  || { cat "$build/xcheck_build.log"; exit 1; }
vvp -n "$build/xcheck.vvp"
