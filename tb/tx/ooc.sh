#!/bin/bash
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of feed_pair
# ============================================================================

# Usage: tb/tx/ooc.sh [seed]. Results in build/tx/ooc/seedN. TX_RTL and
# TX_BUILD point at another RTL copy and build folder, as for run.sh.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${TX_RTL:-$root/rtl}
seed=${1:-1}
build=${TX_BUILD:-$root/build/tx}/ooc/seed$seed
mkdir -p "$build"

sources=$(sed "s|^rtl/|$rtl/|" "$root/tb/tx/files.f" | tr "\n" " ")

yosys -q -l "$build/synth.log" -p "read_slang -DSYNTHESIS $root/tb/tx/ooc_oddr.sv $sources; \
  synth_ecp5 -top feed_pair -nowidelut -json $build/feed_pair.json; stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json "$build/feed_pair.json" --pre-pack "$root/tb/tx/ooc_clocks.py" \
  --seed "$seed" --report "$build/report.json" --log "$build/pnr.log" > /dev/null 2>&1 \
  || { grep -E "ERROR|Max frequency" "$build/pnr.log" | tail -4; exit 1; }

grep -E "Max frequency" "$build/pnr.log" | tail -2
