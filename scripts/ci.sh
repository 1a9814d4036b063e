#!/usr/bin/env bash
# Landing checks: bench and mutants at both levels, pad connectivity, mutant proofs, the TM2.bR check's self-test, lane placement, early sign-off, floorplan targets.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()
jobs=${CI_JOBS:-14}

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/   | /'
  fi
}

# An own check that fails while signoff/pending lists it under its key is reported as open, not passed.
opened=()
own_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass"
  elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
    opened+=("$name")
    echo "   open (listed in signoff/pending), last lines of $log:"
    tail -n 5 "$log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL, last lines of $log:"
    tail -n 30 "$log" | sed 's/^/   | /'
  fi
}

# signoff prints OPEN or PARTIAL with exit 0 and FAIL with exit 1
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name"
}

step lock signoff lock
signoff_step lane_function signoff/rrx_lane.toml --only lock,design,bench,mutants -j "$jobs"
signoff_step chip_function signoff/brno_rrx.toml --only lock,design,bench,coverage,mutants -j "$jobs"
step pad_connectivity make pads-proof
step mutant_proofs make mutant-proofs
step tm2_wide_spacing_selftest make tm2-wide-spacing-selftest
step lane_place make lane-place
step lane_floorplan_targets make lane-check
signoff_step lane_early signoff/rrx_lane.toml --early build/rrx_lane/4_place.odb
step chip_synth make chip-synth
signoff_step chip_early signoff/brno_rrx.toml --early build/brno_rrx/1_synth.v
step chip_floorplan make chip-floorplan
own_step chip_utilization make chip-utilization
own_step reset_xcheck make reset-xcheck
own_step context_read make context-read
own_step scan_shift_lane make scan-shift-lane

echo
if [ "${#opened[@]}" -gt 0 ]; then
  echo "open: ${opened[*]}"
fi
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
