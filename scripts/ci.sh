#!/usr/bin/env bash
# Runs every CI step in order, goes on after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s); last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log"
  fi
}

# MODEL AND VECTORS
step model python3 -m pytest -q model/test_model.py
step vectors bash -c "python3 tests/gen_cases.py > /dev/null && git diff --exit-code --stat -- tests/cases"
step unit make --no-print-directory -f tests/unit/unit.mk unit

# FUNCTION
step signoff_fxc_function signoff run signoff/fxc.toml --only lock,design,bench,mutants,coverage
step signoff_pair_function signoff run signoff/fxc_pair.toml --only lock,design,bench,mutants,coverage
step row_bench make --no-print-directory row-bench

# FLOW THROUGH GLOBAL PLACEMENT
step flow_place make --no-print-directory place NUM_CORES="$NUM_CORES"
step check_floorplan make --no-print-directory check-floorplan NUM_CORES="$NUM_CORES"
step signoff_fxc_early signoff run signoff/fxc.toml --early build/flow/fxc/results/asap7/fxc/base/3_place.odb
step pair_synth make --no-print-directory pair-synth NUM_CORES="$NUM_CORES"
step signoff_pair_early signoff run signoff/fxc_pair.toml --early build/flow/fxc_pair/results/asap7/fxc_pair/base/1_2_yosys.v

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
