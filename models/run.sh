#!/bin/sh
# ============================================================================
# run.sh : build and check the Murphi models with rumur
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../build/model}
limit=${MODEL_TIMEOUT:-300}
threads=${MODEL_THREADS:-3}
mkdir -p "$build"
: > "$build/summary.txt"
failures=0

for tool in rumur cc timeout; do
  command -v $tool > /dev/null || { echo "FAIL: $tool not found" >&2; exit 1; }
done

# ============================================================================
# One check: generate, compile, run, judge
# ============================================================================
# expect is "pass" or the error text that the variant must report
check () {
  name=$1
  source=$2
  expect=$3

  if ! rumur --threads "$threads" --output "$build/$name.c" "$source" > "$build/$name.gen" 2>&1; then
    cat "$build/$name.gen"
    echo "FAIL $name: rumur could not generate the verifier" | tee -a "$build/summary.txt"
    failures=$((failures + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    echo "FAIL $name: verifier did not compile" | tee -a "$build/summary.txt"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" \
           | tail -n 1 | sed -e 's/^[[:space:]]*//' -e 's/\.$//')

  if [ $status -eq 124 ]; then
    verdict="FAIL $name: time-out after $limit s"
  elif [ -z "$states" ]; then
    verdict="FAIL $name: no state count in the checker output (status $status)"
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
      verdict="PASS $name: No error found, $states, $seconds s wall"
    else
      found=$(grep -A 2 'error trace for the error' "$build/$name.log" | tail -n 1 \
              | sed -e 's/^[[:space:]]*//')
      [ -n "$found" ] || found=$(grep -E 'failed|violated|error' "$build/$name.log" | head -n 1)
      verdict="FAIL $name: $found, $states, $seconds s wall"
    fi
  else
    if [ $status -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
      verdict="CAUGHT $name: $expect, $states, $seconds s wall"
    else
      verdict="FAIL $name: variant did not report \"$expect\" (status $status)"
    fi
  fi

  echo "$verdict" | tee -a "$build/summary.txt"
  case $verdict in FAIL*) failures=$((failures + 1)) ;; esac
}

# variant: copy of a model with one or more switches changed, given as
# SWITCH=VALUE before the expected result
variant () {
  model=$1
  shift
  name=$model
  cp "$here/$model.m" "$build/variant.m"
  while [ $# -gt 1 ]; do
    switch=${1%%=*}
    value=${1#*=}
    name=${name}_${switch}_$value
    sed -i "s/^\(  $switch *: *\)[^;]*;/\1$value;/" "$build/variant.m"
    if ! grep -q "^  $switch *: *$value;" "$build/variant.m"; then
      echo "FAIL $name: switch $switch not found" | tee -a "$build/summary.txt"
      failures=$((failures + 1))
      return
    fi
    shift
  done
  mv "$build/variant.m" "$build/$name.m"
  check "$name" "$build/$name.m" "$1"
}

# ============================================================================
# Models as committed
# ============================================================================
check link_replay        "$here/link_replay.m"        pass
check validator_pipeline "$here/validator_pipeline.m" pass
check feed_recovery      "$here/feed_recovery.m"      pass

# two publisher events on one instrument with no loss
variant feed_recovery EVENTS=2 LOSSES=0 INSTRUMENTS=1 pass

# three faults a run, with and without the liveness property
variant link_replay FAULTS=3 CHECK_LIVE=false pass
variant link_replay FAULTS=3 pass

# ============================================================================
# Variants that must fail
# ============================================================================
variant link_replay MARKER_TIMEOUT=false \
  'liveness property "every record reaches the validator" violated'
variant link_replay RESET_EPOCH=false \
  'liveness property "every record reaches the validator" violated'
variant link_replay CREDIT_RULE=0 'record within its credit found the FIFO full'
variant link_replay CREDIT_RULE=3 'record within its credit found the FIFO full'
variant link_replay READ_ORDER=false 'record within its credit found the FIFO full'
variant link_replay TIME_BOUND=false 'record within its credit found the FIFO full'
variant link_replay TRAINING_GAP=false 'record within its credit found the FIFO full'
variant link_replay FULL_CHECK=false 'record FIFO overflow'
variant link_replay FULL_CHECK=false DRAIN_SETTLED=true 'record FIFO overflow'
variant link_replay READ_AHEAD=true 'record FIFO overflow'

# The training gap also keeps the late slots of this rule set's
# counterexample from the marker, so the variant drops the gap as well.
variant link_replay TRAINING_GAP=false FULL_CHECK=false FAST_DROP=true 'record FIFO overflow'

# Without forwarding the follower's decision or its reason differs first,
# depending on which verifier thread reaches it, so either assertion counts.
variant validator_pipeline FORWARD=false 'differs from the reference'
variant validator_pipeline FORWARD_RULE=0 'record decision differs from the reference'
variant validator_pipeline SNAPSHOT_STALL=false 'is stale'
variant validator_pipeline HOST_STALL=false 'host write refusal differs from the reference'
variant validator_pipeline RECORD_STALL=false 'differs from the reference'
variant validator_pipeline SIGNED_COMPARE=false 'host write refusal differs from the reference'

# Released rules and release 1.3 rules put back, most with two events
variant feed_recovery PER_FEED=false 'channel datagram applied twice or out of order'
variant feed_recovery EVENTS=2 LOSSES=0 JOIN_WINDOW=false \
  'good instrument differs from the publisher'
variant feed_recovery EVENTS=2 LOSSES=0 INSTRUMENTS=1 NUMBER_KEPT=false \
  'an instrument has not recovered within the recovery bound'
variant feed_recovery EVENTS=2 LOSSES=0 RESYNC_ANY=false \
  'good instrument differs from the publisher'
variant feed_recovery EVENTS=2 LOSSES=0 SNAPSHOT_DISCARD=false \
  'good instrument differs from the publisher'
variant feed_recovery RESTART_CONTENT=false 'all-quarantined entry outside a restart'

# rule changes found by the model, and the overlaps that the specification lists
variant feed_recovery EVENTS=2 LOSSES=0 BEHIND_NO_L=false \
  'channel datagram applied twice or out of order'
variant feed_recovery EVENTS=2 LOSSES=1 INSTRUMENTS=1 HELD_WINDOW=false \
  'good instrument differs from the publisher'
variant feed_recovery EVENTS=2 LOSSES=0 OLD_CHOICE=0 \
  'channel datagram applied twice or out of order'
variant feed_recovery BOUND_AFTER_DATAGRAM=false \
  'an instrument has not recovered within the recovery bound'

# the gap at once beside a down feed, the in-time test judged by L alone,
# and a copy that asks the other feed for its number
variant feed_recovery GAP_BOTH_PASSED=false \
  'gap declared for a datagram that a feed delivers within T'
variant feed_recovery IN_TIME_PASSED=false \
  'gap declared for a datagram that a feed delivers within T'
variant feed_recovery COPY_ASKS=true \
  'an instrument has not recovered within the recovery bound'

if [ $failures -ne 0 ]; then
  echo "model checks: $failures failed"
  exit 1
fi
echo "model checks: all passed"
