#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks of every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
# Each step logs to build/ci/NAME.log; a step that cannot run fails.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED ($((SECONDS - start)) s)"
    tail -n 25 "$out/$name.log"
  fi
}

# A sign-off run passes on OPEN or PARTIAL only when its exit code is 0 and
# its last line is a verdict.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.raw" 2>&1
  local code=$?
  cat "$log.raw"
  tail -n 1 "$log.raw" | grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" || return 1
  return $code
}

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
step fill_test make fill-test

# ----------------------------------------------------------------------------
# Four-state reset check of both levels
# ----------------------------------------------------------------------------
step fourstate make fourstate

# ----------------------------------------------------------------------------
# Function: lock, design and bench of both levels
# ----------------------------------------------------------------------------
step slice_function signoff_step "$out/slice_function" signoff/subid_slice.toml \
  --only lock,design,bench --out "$out/signoff_slice_function"
step top_function signoff_step "$out/top_function" signoff/subid_top.toml \
  --only lock,design,bench --out "$out/signoff_top_function"

# ----------------------------------------------------------------------------
# Mutants of both levels
# ----------------------------------------------------------------------------
step slice_mutants signoff_step "$out/slice_mutants" signoff/subid_slice.toml \
  --only mutants --out "$out/signoff_slice_mutants" -j 8
step top_mutants signoff_step "$out/top_mutants" signoff/subid_top.toml \
  --only mutants --out "$out/signoff_top_mutants" -j 8

# ----------------------------------------------------------------------------
# Flow at full size, as far as it goes
# ----------------------------------------------------------------------------
step flow make -j 2 slice-views top-place pictures

# ----------------------------------------------------------------------------
# Equivalence of the last netlists to the RTL
# ----------------------------------------------------------------------------
step equivalence make eqcheck

# ----------------------------------------------------------------------------
# Constraints and taps on the placed layouts
# ----------------------------------------------------------------------------
step slice_early signoff_step "$out/slice_early" signoff/subid_slice.toml \
  --early build/subid_slice/place.def --out "$out/signoff_slice_early"
step top_early signoff_step "$out/top_early" signoff/subid_top.toml \
  --early build/subid_top/place.def --out "$out/signoff_top_early"

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
step floorplan_check make check

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ -n "$failures" ]; then
  echo "ci: failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
