#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks: function, flow to placement, early sign-off
# ============================================================================

set -u
cd "$(dirname "$0")/.."

jobs=${JOBS:-8}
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

# function
step signoff-function signoff run signoff/glaze_brx.toml -j "$jobs" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step bench-extra make bench-extra
step row-bench make row-bench
step four-state make fourstate
step memory-check-bad make memory-check-bad

# flow through global placement
step place make ci-place
step signoff-early signoff run signoff/glaze_brx.toml -j "$jobs" \
  --early build/flow/results/ihp-sg13g2/glaze_brx/base/3_3_place_gp.odb \
  --out build/signoff/ci-early
step floorplan-check make check-floorplan
step spares make check-spares
step spares-bad make check-spares-bad

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
