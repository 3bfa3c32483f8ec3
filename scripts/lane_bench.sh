#!/usr/bin/env bash
# =============================================================================
# lane_bench.sh  Lane unit bench against release 1.2, and its self-test
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/blois_mre}
JOBS=${JOBS:-3}
start=$SECONDS

case "${1:-}" in
  "")
    selftest=0
    name=lane_bench
    ;;
  --selftest)
    selftest=1
    name=lane_bench_selftest
    ;;
  *)
    echo "FAIL lane_bench unknown option $1"
    exit 1
    ;;
esac

work=$BUILD/lane_bench
if [ "$selftest" -eq 1 ]; then
  work=${work}_broken
fi

fail() {
  echo "FAIL $name $*"
  exit 1
}

command -v verilator > /dev/null || fail "missing tool verilator"
command -v git > /dev/null || fail "missing tool git"
sources="rtl/mre_pkg.sv rtl/mre_clk_gate.sv rtl/mre_csa_tree.sv rtl/mre_product_rows.sv rtl/mre_lane.sv tb/mre_lane_tb.sv"
for path in $sources scripts/cell_models.sh; do
  test -f "$path" || fail "missing $path"
done

rm -rf "$work"
mkdir -p "$work"

# Clock gate models
scripts/cell_models.sh "$work/cells" > "$work/cells.log" 2>&1 || fail "cell models not built, see $work/cells.log"

# Release 1.2 lane
release=v1.2
if ! git rev-parse -q --verify "$release^{commit}" > /dev/null; then
  release=d041638
fi
git rev-parse -q --verify "$release^{commit}" > /dev/null || fail "neither tag v1.2 nor commit d041638 is in git"
git show "$release:rtl/mre_lane.sv" | sed 's/^module mre_lane$/module mre_lane_v1_2/' > "$work/mre_lane_v1_2.sv"
grep -q "^module mre_lane_v1_2$" "$work/mre_lane_v1_2.sv" || fail "module mre_lane of rtl/mre_lane.sv not found at $release"

# run LANE RUN: build and run the bench on the lane file LANE in the folder RUN
# Returns 0 on LANE PASS, 1 on LANE FAIL, 2 on anything else. RESULT holds
# the line to print.
run() {
  local lane=$1 folder=$work/$2 begin=$SECONDS status last
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O3 -j "$JOBS" \
    --top-module mre_lane_tb --Mdir "$folder/obj" -o bench \
    "$work/cells/clock_gates.v" rtl/mre_pkg.sv rtl/mre_clk_gate.sv rtl/mre_csa_tree.sv rtl/mre_product_rows.sv \
    "$work/mre_lane_v1_2.sv" "$lane" tb/mre_lane_tb.sv > "$folder/build.log" 2>&1
  if [ $? -ne 0 ]; then
    RESULT="$2 verilator failed, see $folder/build.log"
    return 2
  fi
  "$folder/obj/bench" +verilator+seed+1 > "$folder/run.log" 2>&1
  status=$?
  last=$(grep "^LANE \(PASS\|FAIL\)" "$folder/run.log" | tail -n 1)
  if [ "$status" -eq 0 ] && [[ $last == "LANE PASS "* ]]; then
    RESULT="$2 ${last#LANE PASS }, $((SECONDS - begin)) s"
    return 0
  fi
  if [[ $last == "LANE FAIL "* ]]; then
    RESULT="$2 ${last#LANE FAIL }, $((SECONDS - begin)) s, see $folder/run.log"
    return 1
  fi
  RESULT="$2 no result, status $status, see $folder/run.log"
  return 2
}

if [ "$selftest" -eq 0 ]; then
  run rtl/mre_lane.sv lane
  case $? in
    0) echo "PASS $name $RESULT, $((SECONDS - start)) s"; exit 0 ;;
    *) fail "$RESULT" ;;
  esac
fi

# Broken copies
# low_carry_lost drops the carry into bit 18 from a_raw.
# margin_carry_lost drops the carry into bit 18 from a_raw - dev.
# weight_early weights a with the weight of the next beat.
failed=0
for mutation in low_carry_lost margin_carry_lost weight_early; do
  case $mutation in
    low_carry_lost)
      sed "s/^  assign product_high = {upper_sum + upper_carry + 13'(low_carry), high_low};\$/  assign product_high = {upper_sum + upper_carry, high_low};/" \
        rtl/mre_lane.sv > "$work/mre_lane_$mutation.sv"
      ;;
    margin_carry_lost)
      sed "s/^  assign margin_high  = upper_margin_sum + upper_margin_carry + 13'(margin_low_carry);\$/  assign margin_high  = upper_margin_sum + upper_margin_carry;/" \
        rtl/mre_lane.sv > "$work/mre_lane_$mutation.sv"
      ;;
    weight_early)
      sed 's/{16{weight\[bit_index\]}}/{16{limit_weight[bit_index]}}/' rtl/mre_lane.sv > "$work/mre_lane_$mutation.sv"
      ;;
  esac
  changed=$(diff rtl/mre_lane.sv "$work/mre_lane_$mutation.sv" | grep -c '^>')
  test "$changed" -eq 1 || fail "$mutation changed $changed lines of rtl/mre_lane.sv, expected 1"

  run "$work/mre_lane_$mutation.sv" "$mutation"
  if [ $? -eq 1 ]; then
    echo "PASS $mutation fails the bench: $RESULT"
  else
    echo "FAIL $mutation was not caught: $RESULT"
    failed=$((failed + 1))
  fi
done
test "$failed" -eq 0 || fail "$failed of 3 broken copies were not caught, $((SECONDS - start)) s"
echo "PASS $name 3 broken copies fail the bench, $((SECONDS - start)) s"
