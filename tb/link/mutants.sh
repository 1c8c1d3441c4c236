#!/bin/sh
# ============================================================================
# mutants.sh : run the unit test on each planted fault
# ============================================================================
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
OUT=${1:-$HERE/../../build/link/mutants}
LIST=$HERE/mutants.txt
mkdir -p "$OUT"
missed=0

# ============================================================================
# Unchanged RTL: must pass, and gives the order of the tests
# ============================================================================
# An assertion stops the simulation before any later test reports, so the
# order of the results of a clean run tells which test was running at the
# stop. The checks that run on every cycle are running at any stop.
base=$OUT/unchanged
rm -rf "$base"
mkdir -p "$base"
cp "$HERE"/../../rtl/link/*.sv "$base"/
make -s -C "$HERE" test LINK_RTL="$base" BUILD="$base/build" > "$base/run.log" 2>&1
if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$base/run.log"; then
  echo "FAIL unchanged RTL does not pass the unit test, no planted fault judged"
  exit 1
fi
grep -E '^(PASS|FAIL) ' "$base/run.log" | cut -d' ' -f2 > "$OUT/order.txt"
grep -E '^EVERY ' "$base/run.log" | cut -d' ' -f2 > "$OUT/every.txt"
if [ ! -s "$OUT/every.txt" ]; then
  echo "FAIL no EVERY line in the unchanged run"
  exit 1
fi

# ============================================================================
# Planted faults
# ============================================================================
for name in $(grep -v '^#' "$LIST" | cut -d'|' -f1 | tr -d ' ' | sort -u); do
  dir=$OUT/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$HERE"/../../rtl/link/*.sv "$dir"/
  expect=""
  grep -v '^#' "$LIST" | while IFS='|' read -r mutant file expression test; do
    [ "$(echo "$mutant" | tr -d ' ')" = "$name" ] || continue
    file=$(echo "$file" | tr -d ' ')
    expression=$(echo "$expression" | sed 's/^ *//; s/ *$//')
    before=$(md5sum < "$dir/$file")
    sed -i "$expression" "$dir/$file"
    if [ "$before" = "$(md5sum < "$dir/$file")" ]; then
      echo "$name: expression did not apply to $file" > "$dir/apply_error"
    fi
  done
  expect=$(grep -v '^#' "$LIST" | awk -F'|' -v n="$name" '{gsub(/ /,"",$1); gsub(/ /,"",$4)} $1==n {print $4; exit}')
  if [ -f "$dir/apply_error" ]; then
    cat "$dir/apply_error"
    missed=$((missed + 1))
    continue
  fi
  make -s -C "$HERE" test LINK_RTL="$dir" BUILD="$dir/build" > "$dir/run.log" 2>&1
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/run.log" | tail -n 1)

  # test running when an assertion stopped the run without a summary
  running=""
  if [ -z "$summary" ] && grep -q 'Assertion failed' "$dir/run.log"; then
    for test in $(cat "$OUT/order.txt"); do
      if ! grep -Eq "^(PASS|FAIL) $test( |\$)" "$dir/run.log"; then
        running=$test
        break
      fi
    done
  fi

  if grep -Eq "^FAIL $expect( |\$)" "$dir/run.log"; then
    echo "caught   $name: $expect failed ($summary)"
  elif [ -n "$running" ] && { [ "$running" = "$expect" ] || grep -qx "$expect" "$OUT/every.txt"; }; then
    assertion=$(grep -m 1 'Assertion failed' "$dir/run.log" | sed 's/.*Assertion failed in [^:]*: //')
    echo "caught   $name: assertion stopped the run inside $expect, during $running ($assertion)"
  else
    echo "MISSED   $name: $expect did not fail (${summary:-no summary})"
    missed=$((missed + 1))
  fi
done

echo "$missed mutants missed"
[ "$missed" -eq 0 ]
