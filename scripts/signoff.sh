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

# Rounds on the extracted database of the one before (variants eco_setup1
# to eco_setup3). Each round repairs slew, capacitance and hold as the ECO
# does, and setup by resizing cells. A buffer that a repair adds drives a
# net without extracted wire, so it can come out too small for the net that
# routing then gives it: on netlist 8293c03 the ECO added a sg13g2_buf_1
# that drove 0.30 pF with a 1.9 ns slew. The next round reads that net
# extracted. A round's check at fill hands on its start database unchanged
# when the round is worse in any figure, and the rounds then stop. They
# also stop once setup is met with no slew or capacitance miss, when a round
# gains less than 5 ps of setup and removes no such miss, or after the third.
figure() {
  sed -n 's/.*setup_wns \([-0-9.e]*\).*/\1/p' "$1"
}
misses() {
  sed -n 's/.*slew \([0-9]*\) cap \([0-9]*\).*/\1 \2/p' "$1" | awk 'NF == 2 {print $1 + $2}'
}
#
# When the ECO itself is rejected, its database is the main flow's routed
# database unchanged, and a round would start from that database again and
# repeat the ECO. The final layout is then the main flow's (variant base),
# judged without a [frozen] table (signoff/glaze_brx_no_eco.toml), since no
# ECO change is in it.
variant=eco
eco_config=eco
rounds="1 2 3"
if grep -q '^ECO rejected' "build/flow/logs/ihp-sg13g2/glaze_brx/eco/6_eco_3_fill.log"; then
  echo "signoff.sh: ECO rejected, the main flow's routed database is final"
  variant=base
  eco_config=no_eco
  rounds=""
fi
for round in $rounds; do
  wns=$(figure "$results/$variant/6_eco_after.figures")
  count=$(misses "$results/$variant/6_eco_after.figures")
  [ -n "$wns" ] && [ -n "$count" ] || { echo "signoff.sh: no setup or electrical figure for $variant"; exit 1; }
  if [ "$(echo "$wns >= 0" | bc -l)" -eq 1 ] && [ "$count" -eq 0 ]; then
    break
  fi
  build "eco-setup$round" make eco ECO_THREADS="$jobs" ECO_SETUP=1 ECO_VARIANT="eco_setup$round" \
    ECO_ODB="$results/$variant/6_final.odb"
  if grep -q '^ECO rejected' "build/flow/logs/ihp-sg13g2/glaze_brx/eco_setup$round/6_eco_3_fill.log"; then
    echo "signoff.sh: setup round $round rejected, $variant goes on"
    break
  fi
  variant=eco_setup$round
  after=$(figure "$results/$variant/6_eco_after.figures")
  after_count=$(misses "$results/$variant/6_eco_after.figures")
  [ -n "$after" ] && [ -n "$after_count" ] || { echo "signoff.sh: no setup or electrical figure for $variant"; exit 1; }
  echo "signoff.sh: round $round: setup $wns -> $after ns, slew and capacitance misses $count -> $after_count"
  if [ "$(echo "$after - $wns < 0.005" | bc -l)" -eq 1 ] && [ "$after_count" -ge "$count" ]; then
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

step signoff signoff run signoff/glaze_brx.toml -j "$jobs" -D variant="$variant" -D eco="$eco_config"

# ----------------------------------------------------------------------------
# Project checks, each with its bad case
# ----------------------------------------------------------------------------

step scan-sim make scan-sim SCAN_ODB="$final"
step scan-sim-bad make scan-sim-bad SCAN_ODB="$final"
step scan-capture make scan-capture SCAN_ODB="$final"
step scan-capture-bad make scan-capture-bad SCAN_ODB="$final"
step insertion make check-insertion INSERTION_ODB="$final"
step insertion-bad make check-insertion-bad INSERTION_ODB="$final"
step four-state make fourstate
step bench-extra make bench-extra
step row-bench make row-bench
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-bad
# Spare cells on every stage's database, the ECO's and its rounds' too
spare_odbs="$results/base/3_place.odb $results/base/4_cts.odb $results/base/5_route.odb $results/base/6_final.odb"
for name in eco eco_setup1 eco_setup2 eco_setup3; do
  [ -f "$results/$name/6_final.odb" ] && spare_odbs="$spare_odbs $results/$name/6_final.odb"
done
step spares make check-spares SPARE_ODBS="$spare_odbs"
step spares-bad make check-spares-bad
step models make check-models VIEWS_RESULTS="$(dirname "$final")"
step models-bad make check-models-bad VIEWS_RESULTS="$(dirname "$final")"
step abstract make check-abstract VIEWS_RESULTS="$(dirname "$final")"
step abstract-bad make check-abstract-bad VIEWS_RESULTS="$(dirname "$final")"
step pins make check-pins VIEWS_RESULTS="$(dirname "$final")"
step pins-bad make check-pins-bad VIEWS_RESULTS="$(dirname "$final")"
step abutment make check-abutment VIEWS_RESULTS="$(dirname "$final")"
step abutment-bad make check-abutment-bad VIEWS_RESULTS="$(dirname "$final")"
step row-timing make check-row-timing
step row-timing-bad make check-row-timing-bad
step memory-check-bad make memory-check-bad
# The main flow's final database left no memory pin for the ECO to buffer
step memory-buffers make check-memory-buffers
step memory-buffers-bad make check-memory-buffers-bad

# Workload power by unit and kind, from sign-off's power check
step power-breakdown make power-breakdown
step power-breakdown-bad make power-breakdown-bad

# Pin table of the integration notes, read from the final database
step pin-table make pin-table VIEWS_RESULTS="$(dirname "$final")"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff.sh: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
