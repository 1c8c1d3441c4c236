#!/bin/sh
# ============================================================================
# build.sh : build the feed unit testbench with Verilator
# ============================================================================
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=${1:-$ROOT/build/feed/sim}
mkdir -p "$OUT"
verilator --binary --timing --timescale 1ns/1ps -O2 -j 3 -Wno-INITIALDLY \
  --top-module tb_feed -Mdir "$OUT" ${FEED_RTL_DIR:+-y "$FEED_RTL_DIR"} \
  "$ROOT/tb/feed/lint.vlt" \
  "$ROOT/rtl/mdp_pkg.sv" \
  "${FEED_RTL_DIR:-$ROOT/rtl/feed}/fast_pkg.sv" \
  "${FEED_RTL_DIR:-$ROOT/rtl/feed}/fast_templates_pkg.sv" \
  "${FEED_RTL_DIR:-$ROOT/rtl/feed}/entry_gearbox.sv" \
  "${FEED_RTL_DIR:-$ROOT/rtl/feed}/feed_encoder.sv" \
  "${FEED_RTL_DIR:-$ROOT/rtl/feed}/pass_through.sv" \
  "${FEED_RTL_DIR:-$ROOT/rtl/feed}/snapshot_publisher.sv" \
  "$ROOT/rtl/top/request_stage.sv" \
  "$ROOT/tb/feed/tb_feed.sv"
