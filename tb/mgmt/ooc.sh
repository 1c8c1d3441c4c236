#!/bin/bash
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of mgmt_port
# ============================================================================

# Usage: tb/mgmt/ooc.sh [seed]. Results in build/mgmt/ooc/seed<seed>, or
# under BUILD when it is set.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
build=${BUILD:-$root/build/mgmt/ooc}/seed$seed
mkdir -p "$build"
cd "$root"

# The fabric stand-ins replace the I/O primitives, which have no cells out
# of context.
sources="rtl/mdp_pkg.sv $(ls rtl/*/*_pkg.sv | sort | tr '\n' ' ') sim/ecp5/mgmt_prims.sv \
  tb/tx/ooc_oddr.sv $(ls rtl/mgmt/*.sv | sort | tr '\n' ' ') rtl/top/reset_sync.sv \
  rtl/tx/mac_frame_tx.sv rtl/tx/mac_tail.sv rtl/tx/rgmii_tx.sv"

yosys -q -l "$build/synth.log" -p "read_slang --top mgmt_port $sources; \
  synth_ecp5 -top mgmt_port -nowidelut -json $build/mgmt_port.json; tee -q -o $build/stat.txt stat -width"

# core_clk a third above 90 MHz, both management clocks a third above 125 MHz
OOC_CLOCKS="core_clk=120 tx_clk=167 mgmt_rx_clk=167" \
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --out-of-context \
  --json "$build/mgmt_port.json" --pre-pack flow/ooc_clocks.py --seed "$seed" \
  --report "$build/report.json" --detailed-timing-report --log "$build/pnr.log" > /dev/null 2>&1 \
  || { grep -E "ERROR|Max frequency" "$build/pnr.log" | tail -4; exit 1; }

grep -E "Max frequency" "$build/pnr.log" | tail -3
