#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# THREAD COUNTS
# The flow keeps the thread count of the sequential CI because placement repeats exactly only at
# one count. The sign-off runs take the other seven cores. The short steps overlap the flow's
# synthesis and floorplan, which run on one thread.
NUM_CORES=${NUM_CORES:-8}
FXC_FUNCTION_CORES=3
PAIR_FUNCTION_CORES=4
FXC_EARLY_CORES=6
PAIR_EARLY_CORES=2
PAIR_SYNTH_CORES=1
R12_FUNCTION_CORES=3

LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result
STEPS=(model vectors unit signoff_fxc_function signoff_pair_function row_bench bench_exit
  flow_place check_floorplan signoff_fxc_early pair_synth signoff_pair_early r12_vectors update_queue
  signoff_r12_function wire_diff)
begin=$(date +%s)

# Each step leaves its exit status and time in NAME.result. A step without one is a failure.
step() {
  local name=$1
  shift
  local started
  started=$(date +%s)
  echo "start $name"
  "$@" >"$LOGS/$name.log" 2>&1
  local status=$?
  local seconds=$(($(date +%s) - started))
  echo "$status $seconds" >"$LOGS/$name.result"
  echo "end $name ($seconds s, exit $status)"
}

# FLOW OF FXC
FXC_PLACED=build/flow/fxc/results/asap7/fxc/base/3_place.odb
(
  step flow_place make --no-print-directory place NUM_CORES="$NUM_CORES"
  step check_floorplan make --no-print-directory check-floorplan &
  step signoff_fxc_early signoff run signoff/fxc.toml -j "$FXC_EARLY_CORES" --early "$FXC_PLACED"
  wait
) &

# SYNTHESIS OF THE PAIR
PAIR_NETLIST=build/flow/fxc_pair/results/asap7/fxc_pair/base/1_2_yosys.v
(
  step pair_synth make --no-print-directory pair-synth NUM_CORES="$PAIR_SYNTH_CORES"
  step signoff_pair_early signoff run signoff/fxc_pair.toml -j "$PAIR_EARLY_CORES" --early "$PAIR_NETLIST"
) &

# MODEL, VECTORS AND FUNCTION
# The benches read tests/cases, which the vector check writes again, so the sign-off runs start
# only after it.
FUNCTION_CHECKS=lock,design,bench,mutants,coverage
(
  step model python3 -m pytest -q model/test_model.py
  step vectors bash -c "python3 tests/gen_cases.py > /dev/null && git diff --exit-code --stat -- tests/cases"
  step signoff_fxc_function signoff run signoff/fxc.toml -j "$FXC_FUNCTION_CORES" --only "$FUNCTION_CHECKS" &
  step signoff_pair_function signoff run signoff/fxc_pair.toml -j "$PAIR_FUNCTION_CORES" --only "$FUNCTION_CHECKS"
  wait
) &

# PATCHED COPY OF RELEASE 1.2
# The copy's model, vectors and bench, on the copy's own vectors, and the depth of the banks'
# update queue.
(
  step r12_vectors make --no-print-directory r12-vectors
  step update_queue make --no-print-directory r12-queue
  step signoff_r12_function signoff run signoff/fxc_r12.toml -j "$R12_FUNCTION_CORES" --only "$FUNCTION_CHECKS"
) &

# UNIT AND ROW BENCHES
(
  step unit make --no-print-directory -f tests/unit/unit.mk unit
  step row_bench make --no-print-directory row-bench
  step bench_exit python3 tests/own/bench_exit/planted_error.py --work build/bench_exit
  step wire_diff python3 tests/own/wire_diff_cases.py
) &

wait

# SUMMARY
passed=0
failed=0
failures=()
echo "ci: results in step order"
for name in "${STEPS[@]}"; do
  status=""
  seconds=""
  if [ -s "$LOGS/$name.result" ]; then
    read -r status seconds <"$LOGS/$name.result"
  fi
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  elif [ -n "$status" ]; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($seconds s); last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (did not finish)"
    [ -f "$LOGS/$name.log" ] && tail -n 25 "$LOGS/$name.log"
  fi
done

echo "ci: $passed passed, $failed failed, $(($(date +%s) - begin)) s"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
