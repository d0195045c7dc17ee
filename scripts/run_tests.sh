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

# Testbench at both levels of each configuration
step bench-top signoff_step build/ci/bench_top signoff/sju_top.toml --only lock,design,bench
step bench-tile signoff_step build/ci/bench_tile signoff/sju_tile.toml --only lock,design,bench
step bench-top16 signoff_step build/ci/bench_top16 signoff/sju16_top.toml --only lock,design,bench
step bench-tile16 signoff_step build/ci/bench_tile16 signoff/sju16_tile.toml --only lock,design,bench

# The same runs in the four-state simulator, with the take check of every
# merge node, and the take check on a copy of the RTL with its mutant
step bench-sim make bench-sim
step bench-sim16 make CONFIG=sju16 bench-sim
step take-check make test-take-check

# Benches that pass on the RTL and fail on the derivative's surviving mutants
step kill-survivors16 make kill-survivors16

# The hand-off renaming on small files of its own
step rename-handoff make test-rename-handoff

# Mutants of the top, beside the flow
# They need only the sources, so they run while the flow builds both levels,
# and their verdict is counted once the flow is done.
mkdir -p build/ci
( signoff_step build/ci/mutants_top signoff/sju_top.toml --only mutants -j 4 > build/ci/mutants_step.log 2>&1 ) &
mutants_job=$!
echo "=== mutants-top: started beside the flow (build/ci/mutants_step.log)"

# Flow through routing at both levels of both configurations side by side,
# its gates, the checks' own cases, the floorplan check, the proofs and the
# early sign-off
step flow make ci

# The feed point guard of make signoff on the built layouts
step power-sources make test-power-sources

# The floorplan check's mesh rule, on both tops and on a moved mesh
step mesh-edges make test-check-floorplan-mesh

# Gate-level scan shift and reset checks on the final netlists
step scan-shift make scan-shift-tile scan-shift-top SCAN_STAGE=route SCAN_TOP_STAGE=eco
step reset-xcheck make xcheck-tile xcheck-top XCHECK_STAGE=route XCHECK_TOP_STAGE=eco
step scan-shift16 make CONFIG=sju16 scan-shift-tile scan-shift-top SCAN_STAGE=route SCAN_TOP_STAGE=eco
step reset-xcheck16 make CONFIG=sju16 xcheck-tile xcheck-top XCHECK_STAGE=route XCHECK_TOP_STAGE=eco

step mutants-top wait $mutants_job
tail -n 25 build/ci/mutants_step.log

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
