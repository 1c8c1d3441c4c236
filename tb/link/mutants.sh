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
  if grep -q "^FAIL $expect" "$dir/run.log"; then
    echo "caught   $name: $expect failed ($summary)"
  else
    echo "MISSED   $name: $expect did not fail ($summary)"
    missed=$((missed + 1))
  fi
done

echo "$missed mutants missed"
[ "$missed" -eq 0 ]
