#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Full rebuild to GDS, sign-off run and the project's checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
results=build/flow/results/ihp-sg13g2/glaze_brx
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

# Setup rounds, each on the extracted database of the one before (variants
# eco_setup1 to eco_setup3). A round's check at fill hands on its start
# database unchanged when the round is no better. The rounds stop once setup
# is met, when a round gains less than 5 ps, or after the third.
figure() {
  sed -n 's/.*setup_wns \([-0-9.e]*\).*/\1/p' "$1"
}
variant=eco
for round in 1 2 3; do
  wns=$(figure "$results/$variant/6_eco_after.figures")
  [ -n "$wns" ] || { echo "signoff.sh: no setup figure for $variant"; exit 1; }
  if [ "$(echo "$wns >= 0" | bc -l)" -eq 1 ]; then
    break
  fi
  build "eco-setup$round" make eco ECO_THREADS="$jobs" ECO_SETUP=1 ECO_VARIANT="eco_setup$round" \
    ECO_ODB="$results/$variant/6_final.odb"
  variant=eco_setup$round
  after=$(figure "$results/$variant/6_eco_after.figures")
  [ -n "$after" ] || { echo "signoff.sh: no setup figure for $variant"; exit 1; }
  echo "signoff.sh: setup round $round: $wns -> $after ns"
  if [ "$(echo "$after - $wns < 0.005" | bc -l)" -eq 1 ]; then
    break
  fi
done
variant=${FINAL_VARIANT:-$variant}
final=$results/$variant/6_final.odb
echo "signoff.sh: final database $final"

# views.mk goes by file dates, so the views are stamped here: unchanged
# inputs keep them, and a changed script or database rebuilds them all.
build views python3 scripts/stage_stamp.py --stamps build/views/stamps --folder build/views \
  --database "$final" --database "$(dirname "$final")/6_final.gds" \
  run views -- make views VIEWS_RESULTS="$(dirname "$final")"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The cone check and its bad case (about 15 minutes each) run beside the
# sign-off run, and are collected after it.
mkdir -p build/cone
make check-cone CONE_CHECKED="$final" > build/cone/make_good.log 2>&1 &
cone_good=$!
make check-cone-bad CONE_CHECKED="$final" > build/cone/make_bad.log 2>&1 &
cone_bad=$!
step signoff signoff run signoff/glaze_brx.toml -j "$jobs" -D variant="$variant"
wait "$cone_good"
cone_good_status=$?
wait "$cone_bad"
cone_bad_status=$?
step cone bash -c "cat build/cone/make_good.log; exit $cone_good_status"
step cone-bad bash -c "cat build/cone/make_bad.log; exit $cone_bad_status"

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
