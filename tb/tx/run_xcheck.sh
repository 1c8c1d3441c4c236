#!/bin/bash
# ============================================================================
# run_xcheck.sh : four-state transmit check in Icarus
# ============================================================================
# TX_RTL and TX_BUILD point at another RTL copy and build folder, as for
# run.sh.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TX_BUILD:-$root/build/tx}
rtl=${TX_RTL:-$root/rtl}
mkdir -p "$build"
sources=$(sed "s|^rtl/|$rtl/|" "$root/tb/tx/files.f")
iverilog -g2012 -o "$build/xcheck.vvp" -s tb_tx_xcheck $sources "$root/sim/ecp5/tx_prims.sv" \
  "$root/tb/tx/tb_tx_xcheck.sv" 2> "$build/xcheck_build.log" \
  || { cat "$build/xcheck_build.log"; exit 1; }
vvp -n "$build/xcheck.vvp"
