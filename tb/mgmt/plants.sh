#!/bin/sh
# ============================================================================
# plants.sh : run the management unit tests on each planted fault
# ============================================================================
set -u
HERE=$(cd "$(dirname "$0")" && pwd)
OUT=${1:-$HERE/../../build/mgmt/plants}
LIST=${2:-$HERE/plants.txt}
mkdir -p "$OUT"
missed=0

# ============================================================================
# Unchanged RTL
# ============================================================================
# The unchanged RTL must pass on every seed of the table, or no plant is
# judged.
base=$OUT/unchanged
rm -rf "$base"
mkdir -p "$base"
cp "$HERE"/../../rtl/mgmt/*.sv "$base"/
if ! make -s -C "$HERE" build build-rx-stop MGMT_RTL="$base" BUILD="$base/build" > "$base/build.log" 2>&1; then
  echo "FAIL unchanged RTL does not build, no planted fault judged"
  exit 1
fi
for seed in $(grep -v '^#' "$LIST" | cut -d'|' -f5 | tr ' ' '\n' | sort -nu); do
  "$base/build/rx_stop/tb_rx_stop" +verilator+seed+$seed > "$base/rx_stop_seed$seed.log" 2>&1
  "$base/build/tb_mgmt" +verilator+seed+$seed > "$base/mgmt_seed$seed.log" 2>&1
  if ! grep -q '^PASS rx_read_count_after_stop$' "$base/rx_stop_seed$seed.log" ||
     ! grep -Eq '^mgmt: [1-9][0-9]* passed, 0 failed$' "$base/mgmt_seed$seed.log"; then
    echo "FAIL unchanged RTL does not pass on seed $seed, no planted fault judged"
    exit 1
  fi
done

# ============================================================================
# Planted faults
# ============================================================================
for name in $(grep -v '^#' "$LIST" | cut -d'|' -f1 | tr -d ' ' | sort -u); do
  dir=$OUT/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$HERE"/../../rtl/mgmt/*.sv "$dir"/
  grep -v '^#' "$LIST" | while IFS='|' read -r mutant file expression test seeds; do
    [ "$(echo "$mutant" | tr -d ' ')" = "$name" ] || continue
    file=$(echo "$file" | tr -d ' ')
    expression=$(echo "$expression" | sed 's/^ *//; s/ *$//')
    before=$(md5sum < "$dir/$file")
    sed -i "$expression" "$dir/$file"
    if [ "$before" = "$(md5sum < "$dir/$file")" ]; then
      echo "$name: expression did not apply to $file" > "$dir/apply_error"
    fi
  done
  if [ -f "$dir/apply_error" ]; then
    cat "$dir/apply_error"
    missed=$((missed + 1))
    continue
  fi
  row=$(grep -v '^#' "$LIST" | awk -F'|' -v OFS='|' -v n="$name" '{gsub(/ /,"",$1)} $1==n {print; exit}')
  expect=$(echo "$row" | cut -d'|' -f4 | tr -d ' ')
  seeds=$(echo "$row" | cut -d'|' -f5)

  if ! make -s -C "$HERE" build build-rx-stop MGMT_RTL="$dir" BUILD="$dir/build" > "$dir/build.log" 2>&1; then
    echo "MISSED   $name: does not build ($dir/build.log)"
    missed=$((missed + 1))
    continue
  fi

  # Every seed of the row must fail the named test with its own FAIL line.
  caught=0
  for seed in $seeds; do
    log=$dir/seed$seed.log
    "$dir/build/rx_stop/tb_rx_stop" +verilator+seed+$seed > "$log" 2>&1
    "$dir/build/tb_mgmt" +verilator+seed+$seed >> "$log" 2>&1
    if grep -Eq "^FAIL $expect( |\$)" "$log"; then
      caught=$((caught + 1))
      echo "caught   $name, seed $seed: $(grep -m 1 'error at' "$log" | sed 's/^ *//')"
    else
      echo "MISSED   $name, seed $seed: $expect did not fail"
    fi
  done
  [ "$caught" -eq "$(echo $seeds | wc -w)" ] || missed=$((missed + 1))
done

echo "$missed planted faults missed"
[ "$missed" -eq 0 ]
