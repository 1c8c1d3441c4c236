#!/bin/sh
# ============================================================================
# synth.sh : synthesis and out-of-context place and route of a feed unit
# ============================================================================
# usage: synth.sh <top> [frequency MHz] [seed] [placer]
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
TOP=$1
FREQ=${2:-120}
SEED=${3:-1}
PLACER=${4:-static}
OUT=$ROOT/build/feed/$TOP
RUN=$OUT/seed$SEED-$PLACER
mkdir -p "$RUN"

yosys -q -l "$OUT/synth.log" -p "read_slang -D SYNTHESIS --top $TOP \
  $ROOT/rtl/mdp_pkg.sv $ROOT/rtl/feed/fast_pkg.sv $ROOT/rtl/feed/fast_templates_pkg.sv \
  $ROOT/rtl/feed/entry_gearbox.sv $ROOT/rtl/feed/feed_encoder.sv \
  $ROOT/rtl/feed/pass_through.sv $ROOT/rtl/feed/snapshot_publisher.sv; \
  synth_ecp5 -nowidelut -top $TOP -json $OUT/$TOP.json; stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json "$OUT/$TOP.json" --freq "$FREQ" --placer "$PLACER" --seed "$SEED" \
  --log "$RUN/pnr.log" > "$RUN/pnr.out" 2>&1
