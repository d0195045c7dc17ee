#!/usr/bin/env bash
# Project test run
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

# Check that a sign-off run ended in PASS, OPEN or PARTIAL
signoff_step() {
  local out="$1"
  shift
  mkdir -p "$(dirname "$out")"
  signoff run "$@" --out "$out" 2>&1 | tee "$out.log" | tail -n 25
  local status=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' "$out.log" && [ "$status" -eq 0 ]
}

# Testbench and mutants at both levels
step bench-top signoff_step build/ci/bench_top signoff/sju_top.toml --only lock,design,bench
step bench-tile signoff_step build/ci/bench_tile signoff/sju_tile.toml --only lock,design,bench
step mutants-top signoff_step build/ci/mutants_top signoff/sju_top.toml --only mutants -j 4

# Flow through placement, its gates, the floorplan check and the proofs
step flow make ci

# Gate-level scan shift and reset checks on the placed netlists
step scan-shift make scan-shift-tile scan-shift-top
step reset-xcheck make xcheck-tile xcheck-top

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
