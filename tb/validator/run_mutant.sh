#!/usr/bin/env bash
# ============================================================================
# run_mutant.sh : build and run the testbench on one planted fault
# ============================================================================
# Usage: run_mutant.sh BUILD LINE, where LINE is one line of mutants.txt.
# Prints "caught NAME (TESTS)" or "MISSED NAME" and exits non-zero on a miss,
# on a mutant that did not apply and on one that did not build. A test field
# written as "alone: TEST" runs that test by itself after the power-on start
# of day, with an error limit of 10, so that every assertion that it trips
# is printed and its own checks run on.
set -uo pipefail

build=$1
line=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

name=${line%%|*}
rest=${line#*|}
expression=${rest%|*}
expected=${rest##*|}
options=()
case "$expected" in
  "alone: "*)
    expected=${expected#alone: }
    options=("+only=$expected" +verilator+error+limit+10) ;;
esac
dir=$build/$name
mkdir -p "$dir"

sed -e "$expression" "$root/rtl/validator/validator.sv" > "$dir/validator.sv"
if cmp -s "$dir/validator.sv" "$root/rtl/validator/validator.sv"; then
  echo "NOT APPLIED $name"
  exit 1
fi

if ! verilator --binary --timing --top-module tb_validator -Wno-DECLFILENAME -Wno-fatal \
     --timescale 1ns/1ps -O3 -j 1 --output-split 0 --output-split-cfuncs 0 \
     --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
     --Mdir "$dir/obj" -o Vtb_validator "$root/sim/ecp5/ebr_prims.sv" "$root/rtl/mdp_pkg.sv" \
     "$root/rtl/validator/validator_queue.sv" "$root/rtl/validator/row_ram.sv" "$dir/validator.sv" \
     "$here/tb_validator.sv" > "$dir/build.log" 2>&1; then
  echo "NOT BUILT $name"
  exit 1
fi

timeout 600 "$dir/obj/Vtb_validator" +records=4000 +verilator+seed+1 \
  +verilator+rand+reset+2 "${options[@]}" > "$dir/test.log" 2>&1
failing=$(grep -E '^  .* FAILED$' "$dir/test.log" | sed -e 's/^  //' -e 's/ FAILED$//' | paste -sd, -)
messages=$(grep -E '^\[[0-9]+\] %Error: .* Assertion failed' "$dir/test.log" |
           sed -e 's/.*Assertion failed in [^:]*: //' | sort -u | paste -sd';' -)

# An RTL assertion stops the run inside a test, which is then the one that
# caught the fault. Any other stop without the closing line is a miss.
if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$dir/test.log" &&
   grep -qE '^\[[0-9]+\] %Error: .* Assertion failed' "$dir/test.log"; then
  failing=$(grep -E '^test ' "$dir/test.log" | tail -1 | sed -e 's/^test //')
  case "$failing" in
    "$expected") echo "caught $name (assertion in $failing: $messages)" ;;
    *) echo "caught $name, but not by $expected (assertion in $failing: $messages)" ;;
  esac
  exit 0
fi

if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$' "$dir/test.log"; then
  seen=$failing
  [ -n "$messages" ] && seen="$failing; assertions: $messages"
  case ",$failing," in
    *",$expected,"*) echo "caught $name ($seen)" ;;
    *) echo "caught $name, but not by $expected ($seen)" ;;
  esac
  exit 0
fi
echo "MISSED $name"
exit 1
