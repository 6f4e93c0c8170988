#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Full rebuild to GDS, sign-off run and the project's checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
variant=${FINAL_VARIANT:-eco}
final=build/flow/results/ihp-sg13g2/glaze_brx/$variant/6_final.odb
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A later step needs the layout, so the run stops when it cannot be built.
build() {
  local name=$1
  shift
  step "$name" "$@"
  if [ "$failed" -ne 0 ]; then
    echo "signoff.sh: stopped after $name"
    exit 1
  fi
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

build flow make gds NUM_CORES="$jobs"
build eco make eco ECO_THREADS="$jobs"

# views.mk goes by file dates, so the views are stamped here: unchanged
# inputs keep them, and a changed script or database rebuilds them all.
build views python3 scripts/stage_stamp.py --stamps build/views/stamps --folder build/views \
  --database "$final" --database "$(dirname "$final")/6_final.gds" \
  run views -- make views VIEWS_RESULTS="$(dirname "$final")"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

step signoff signoff run signoff/glaze_brx.toml -j "$jobs" -D variant="$variant"

# ----------------------------------------------------------------------------
# Project checks, each with its bad case
# ----------------------------------------------------------------------------

step scan-sim make scan-sim SCAN_ODB="$final"
step scan-sim-bad make scan-sim-bad SCAN_ODB="$final"
step insertion make check-insertion INSERTION_ODB="$final"
step insertion-bad make check-insertion-bad INSERTION_ODB="$final"
step four-state make fourstate
step row-bench make row-bench
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
step models make check-models VIEWS_RESULTS="$(dirname "$final")"
step models-bad make check-models-bad VIEWS_RESULTS="$(dirname "$final")"
step abstract make check-abstract VIEWS_RESULTS="$(dirname "$final")"
step abstract-bad make check-abstract-bad VIEWS_RESULTS="$(dirname "$final")"
step pins make check-pins VIEWS_RESULTS="$(dirname "$final")"
step pins-bad make check-pins-bad VIEWS_RESULTS="$(dirname "$final")"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff.sh: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
