#!/usr/bin/env bash
# ============================================================================
# ci.sh  Continuous integration steps and their times
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/blois_mre}
THREADS=${THREADS:-8}
mkdir -p build
times=build/ci_times.txt
: > "$times"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name $((SECONDS - start)) s" | tee -a "$times"
  else
    failed=$((failed + 1))
    echo "FAIL $name $((SECONDS - start)) s" | tee -a "$times"
  fi
}

# model and cases
step model_check make -C model check
step cases_current bash -c 'make -C model cases >/dev/null && git diff --exit-code --stat tests/cases'

# bench, coverage and mutants beside the flow
function_log=build/ci_function.log
start_function=$SECONDS
signoff run signoff/blois_mre.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function -j 6 > "$function_log" 2>&1 &
function_pid=$!

# Own bench with the divider, register-file and port reset rules, the
# tall_stripes stream, the lane and reset port benches and the failing copies,
# beside the flow. Its stream run is too long for the sign-off bench list,
# whose runs gatesim and mutants repeat.
bench_log=build/ci_bench.log
bench_steps=8
(
  failed=0
  step bench make bench BUILD="$BUILD"
  step bench_assert_fails make bench_assert_selftest BUILD="$BUILD"
  step divider_bench make divider_bench BUILD="$BUILD"
  step divider_bench_fails make divider_bench_selftest BUILD="$BUILD"
  step lane_bench make lane_bench BUILD="$BUILD"
  step lane_bench_fails make lane_bench_selftest BUILD="$BUILD"
  step reset_port_bench make reset_port_bench BUILD="$BUILD"
  step reset_port_bench_fails make reset_port_bench_selftest BUILD="$BUILD"
  exit "$failed"
) > "$bench_log" 2>&1 &
bench_pid=$!

# Proofs and their broken copies beside the flow and beside each other: the
# lane proofs take about 14 minutes and the broken copies about 13
proof_log=build/ci_proof.log
proof_fails_log=build/ci_proof_fails.log
(
  failed=0
  step prove make prove BUILD="$BUILD"
  exit "$failed"
) > "$proof_log" 2>&1 &
proof_pid=$!
(
  failed=0
  step prove_fails make prove_selftest BUILD="$BUILD"
  exit "$failed"
) > "$proof_fails_log" 2>&1 &
proof_fails_pid=$!

# flow through placement
step synth_place make place THREADS="$THREADS" BUILD="$BUILD"
step check_floorplan make check THREADS="$THREADS" BUILD="$BUILD"
step check_floorplan_fails make check_selftest THREADS="$THREADS" BUILD="$BUILD"
step x_check make x_check BUILD="$BUILD"
step x_check_fails make x_check_selftest BUILD="$BUILD"
step scan_check make scan_check BUILD="$BUILD"
step scan_check_fails make scan_check_selftest BUILD="$BUILD"
for config in blois_mre_1ghz blois_mre; do
  step "early_$config" bash -c "signoff run signoff/$config.toml --early $BUILD/3_place.odb --out build/signoff/ci_early_$config > build/ci_early_$config.log 2>&1; status=\$?; tail -25 build/ci_early_$config.log; test \$status -eq 0"
done

# own bench
wait "$bench_pid"
bench_failed=$?
grep -E "^(PASS|FAIL) (bench|bench_selftest|bench_assert_fails|divider_bench|divider_bench_fails|lane_bench|lane_bench_fails|reset_port_bench|reset_port_bench_fails) " "$bench_log"
passed=$((passed + bench_steps - bench_failed))
failed=$((failed + bench_failed))

# proofs
wait "$proof_pid"
proof_failed=$?
wait "$proof_fails_pid"
proof_failed=$((proof_failed + $?))
grep -hE "^(PASS|FAIL) (prove|prove_fails) " "$proof_log" "$proof_fails_log"
passed=$((passed + 2 - proof_failed))
failed=$((failed + proof_failed))

# function checks
wait "$function_pid"
function_status=$?
tail -12 "$function_log"
if [ "$function_status" -eq 0 ]; then
  passed=$((passed + 1))
  echo "PASS function $((SECONDS - start_function)) s" | tee -a "$times"
else
  failed=$((failed + 1))
  echo "FAIL function $((SECONDS - start_function)) s" | tee -a "$times"
fi

echo "total $SECONDS s" | tee -a "$times"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
