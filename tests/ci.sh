#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks of every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------
# Each step logs to build/ci/NAME.log and leaves NAME.result; a step that
# cannot run fails. Steps in the background run beside the layout flow.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$out/$name.result"
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    echo "FAILED $((SECONDS - start))" > "$out/$name.result"
    echo "ci: $name FAILED ($((SECONDS - start)) s)"
    tail -n 25 "$out/$name.log"
  fi
}

# A sign-off run passes on OPEN or PARTIAL only when its exit code is 0 and
# its last line is a verdict. OPEN means that every miss is listed in
# signoff/pending.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.raw" 2>&1
  local code=$?
  cat "$log.raw"
  tail -n 1 "$log.raw" | grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" || return 1
  return $code
}

# An own check whose failing result lines are all listed in signoff/pending
# passes, as the sign-off command treats its own listed misses. The key of
# "FAIL subid_top build/subid_top/final.v: ..." is equivalence_subid_top_final.
own_misses() {
  local prefix=$1
  shift
  local status=0
  local line key
  cat "$@" || return 1
  while read -r line; do
    key=$(echo "$line" | awk -v p="$prefix" '{print p"_"$2"_"$3}' | sed 's#build/[^/]*/##; s#\.v:##; s#[:/]#_#g')
    if grep -q "^$key " signoff/pending; then
      echo "ci: listed in signoff/pending: $key"
    else
      echo "ci: not listed in signoff/pending: $key"
      status=1
    fi
  done < <(grep -h "^FAIL" "$@")
  return $status
}

equivalence() {
  make -k equivalence
  local code=$?
  [ $code -eq 0 ] && return 0
  own_misses equivalence build/equivalence/*/*/result
}

# ----------------------------------------------------------------------------
# Layout flow at full size: both levels routed
# ----------------------------------------------------------------------------
# The flow runs in the background. Both levels are judged on their placed
# DEF by the sign-off command's early run. On the routed databases, the
# target checks of both levels fail on a net without a wire, an open and a
# violation of the router's own rule check, and the routed netlists of both
# levels are proved equal to the RTL (the top's through its placed netlist)
# and shift their chains. The routed slice is held to its constraints,
# macros, supplies, routing and slack by the sign-off command, beside the
# top's flow. The routed top is held to the sign-off command's slack check.
# The command's routing check of the top takes one to three hours, so it
# stays out of the landing and is listed in signoff/pending.
slice_checks() {
  step slice_early signoff_step "$out/slice_early" signoff/subid_slice.toml \
    --early build/subid_slice/place.def --out "$out/signoff_slice_early"
  step slice_routed signoff_step "$out/slice_routed" signoff/subid_slice.toml \
    --only sdc,constrained,macros,grid,routing,slack --out "$out/signoff_slice_routed" -j 2
}

layout() {
  step slice_flow make slice-gds slice-views
  slice_checks &
  local slice_job=$!
  step top_place make top-place
  # Two make calls side by side could both rewrite a stage's key, so the
  # floorplan check runs before the top's flow goes on.
  step floorplan_check make check
  step top_early signoff_step "$out/top_early" signoff/subid_top.toml \
    --early build/subid_top/place.def --out "$out/signoff_top_early" &
  step top_flow make top-gds
  step targets make targets &
  step top_routed signoff_step "$out/top_routed" signoff/subid_top.toml \
    --only slack --out "$out/signoff_top_routed" -j 3 &
  step equivalence equivalence
  wait
}
layout > "$out/layout.out" 2>&1 &
layout_job=$!

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
step fill_test make fill-test

# ----------------------------------------------------------------------------
# Function: lock, design, bench and coverage of both levels
# ----------------------------------------------------------------------------
step slice_function signoff_step "$out/slice_function" signoff/subid_slice.toml \
  --only lock,design,bench,coverage --out "$out/signoff_slice_function" -j 4
step top_function signoff_step "$out/top_function" signoff/subid_top.toml \
  --only lock,design,bench,coverage --out "$out/signoff_top_function" -j 4

# Full-rate four-lookup traffic with one and two engines a slice
step bench_engines make -j 2 bench-engines

# ----------------------------------------------------------------------------
# Mutants of both levels
# ----------------------------------------------------------------------------
step slice_mutants signoff_step "$out/slice_mutants" signoff/subid_slice.toml \
  --only mutants --out "$out/signoff_slice_mutants" -j 6
step top_mutants signoff_step "$out/top_mutants" signoff/subid_top.toml \
  --only mutants --out "$out/signoff_top_mutants" -j 6

# ----------------------------------------------------------------------------
# Four-state reset simulation and scan shift
# ----------------------------------------------------------------------------
step fourstate make fourstate

wait $layout_job
cat "$out/layout.out"
step scan_shift make scan-shift

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
passed=$(grep -l "^passed" "$out"/*.result | wc -l)
failed=$(grep -l "^FAILED" "$out"/*.result | wc -l)
if [ "$failed" -gt 0 ]; then
  echo "ci: failed: $(grep -l "^FAILED" "$out"/*.result | xargs -n 1 basename | sed 's/\.result$//' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
