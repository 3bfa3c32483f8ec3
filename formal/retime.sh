#!/usr/bin/env bash
# =============================================================================
# retime.sh  Retimed lane unit proofs and self-test
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/blois_mre}
FORMAL_TIMEOUT=${FORMAL_TIMEOUT:-2400}
start=$SECONDS

case "${1:-}" in
  "")
    selftest=0
    name=retime
    ;;
  --selftest)
    selftest=1
    name=retime_selftest
    ;;
  *)
    echo "FAIL retime unknown option $1"
    exit 1
    ;;
esac

work=$BUILD/formal_retime
if [ "$selftest" -eq 1 ]; then
  work=${work}_broken
fi

fail() {
  echo "FAIL $name $*"
  exit 1
}

# timeout reads 0 as no limit
[[ $FORMAL_TIMEOUT =~ ^[1-9][0-9]*$ ]] || fail "FORMAL_TIMEOUT must be a whole number of seconds above 0"

# Tools and sources
for tool in git yosys sby yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
units="rtl/mre_lane.sv rtl/mre_linebuf.sv rtl/mre_tile_acc.sv"
sources="rtl/mre_pkg.sv rtl/mre_clk_gate.sv rtl/mre_csa_tree.sv rtl/mre_product_rows.sv rtl/mre_prefix_add.sv
  $units formal/sram_free.sv formal/lane_miter.sv formal/linebuf_miter.sv formal/tile_acc_miter.sv formal/retime.sby"
for path in $sources scripts/cell_models.sh; do
  test -f "$path" || fail "missing $path"
done

rm -rf "$work"
mkdir -p "$work"
cp $sources "$work/" || fail "cannot copy the sources into $work"

# Clock gate models
scripts/cell_models.sh "$work/cells" > "$work/cells.log" 2>&1 || fail "cell models not built, see $work/cells.log"
grep -q "^module ICGx1_ASAP7_75t_L (" "$work/cells/clock_gates.v" || fail "no ICGx1_ASAP7_75t_L in $work/cells/clock_gates.v"
cp "$work/cells/clock_gates.v" "$work/"

# Release 1.2 units
release=v1.2
if ! git rev-parse -q --verify "$release^{commit}" > /dev/null; then
  release=d041638
fi
git rev-parse -q --verify "$release^{commit}" > /dev/null || fail "neither tag v1.2 nor commit d041638 is in git"
for unit in mre_lane mre_linebuf mre_tile_acc; do
  git show "$release:rtl/$unit.sv" | sed -e "s/^module $unit\$/module ${unit}_v1_2/" -e "s/^module $unit (/module ${unit}_v1_2 (/" \
    > "$work/${unit}_v1_2.sv"
  grep -q "^module ${unit}_v1_2\( (\)\?\$" "$work/${unit}_v1_2.sv" \
    || fail "module $unit of rtl/$unit.sv not found at $release"
done

# prove TASK RUN: one task of retime.sby in the folder RUN
# Returns 0 on a proof, 1 on a counterexample, 2 on anything else. RESULT
# holds the line to print.
prove() {
  local task=$1 run=$2 log=$work/$2.log begin=$SECONDS status done_line engine depth assertion
  (cd "$work" && timeout "$FORMAL_TIMEOUT" sby -f -j 2 -d "$run" retime.sby "$task") > "$log" 2>&1
  status=$?
  local seconds=$((SECONDS - begin))
  if [ "$status" -eq 124 ]; then
    RESULT="$task timed out after $FORMAL_TIMEOUT s, see $log"
    return 2
  fi
  done_line=$(grep -o "DONE (.*)" "$log" | tail -n 1)
  engine=$(sed -n 's/.*summary: engine_0 (\(.*\)) returned.*/\1/p' "$log" | head -n 1)
  depth=$(sed -n 's/^depth //p' "$work/retime.sby")
  if [ "$status" -eq 0 ] && [ "$done_line" = "DONE (PASS, rc=0)" ] && grep -q "successful proof by k-induction" "$log"; then
    RESULT="$task by k-induction, $engine, depth $depth, $seconds s"
    return 0
  fi
  assertion=$(sed -n 's/.*failed assertion .* at \([a-z_]*_miter\.sv:[0-9]*\)[.0-9-]* step \([0-9]*\).*/\1 at step \2/p' "$log" | head -n 1)
  if [[ $done_line == "DONE (FAIL, rc=2)" ]] && [ -n "$assertion" ]; then
    RESULT="$task counterexample, $assertion, $engine, $seconds s, trace $work/$run/engine_0/trace.vcd"
    return 1
  fi
  RESULT="$task ${done_line:-no result from sby}, see $log"
  return 2
}

# Proofs
# The four tasks run side by side, each writing its result line to a file
if [ "$selftest" -eq 0 ]; then
  tasks="lane_even lane_odd linebuf tile_acc"
  for task in $tasks; do
    (
      prove "$task" "$task"
      status=$?
      echo "$RESULT" > "$work/$task.result"
      exit "$status"
    ) &
  done
  failed=0
  for job in $(jobs -p); do
    wait "$job" || failed=$((failed + 1))
  done
  for task in $tasks; do
    line=$(cat "$work/$task.result" 2> /dev/null)
    if [[ $line == "$task by k-induction"* ]]; then
      echo "PASS $line"
    else
      echo "FAIL ${line:-$task gave no result}"
    fi
  done
  test "$failed" -eq 0 || fail "$failed of 4 proofs did not pass, $((SECONDS - start)) s"
  echo "PASS $name 4 proofs, $((SECONDS - start)) s"
  exit 0
fi

# Broken copies
# low_carry_lost drops the carry into bit 18 from a_raw.
# weight_early weights the correction with the weight of the next beat.
# word_gate_early takes the write word one beat early.
# element_late selects the element half by the parity of the beat before.
# every_tile adds each gain into all four accumulators.
failed=0
for mutation in low_carry_lost weight_early word_gate_early element_late every_tile; do
  cp $units "$work/"
  case $mutation in
    low_carry_lost)
      source=rtl/mre_lane.sv
      task=lane_even
      sed "s/^  assign product_high = {upper_sum + upper_carry + 13'(low_carry), high_low};\$/  assign product_high = {upper_sum + upper_carry, high_low};/" \
        "$source" > "$work/mre_lane.sv"
      ;;
    weight_early)
      source=rtl/mre_lane.sv
      task=lane_odd
      sed 's/{16{weight\[bit_index\]}}/{16{limit_weight[bit_index]}}/' "$source" > "$work/mre_lane.sv"
      ;;
    word_gate_early)
      source=rtl/mre_linebuf.sv
      task=linebuf
      sed 's/^    \.enable  (adv & word_odd),$/    .enable  (adv \& stage3_odd),/' "$source" > "$work/mre_linebuf.sv"
      ;;
    element_late)
      source=rtl/mre_linebuf.sv
      task=linebuf
      sed 's/^  assign take_high = step & stage3_odd;$/  assign take_high = step \& word_odd;/' "$source" > "$work/mre_linebuf.sv"
      ;;
    every_tile)
      source=rtl/mre_tile_acc.sv
      task=tile_acc
      sed 's/^      \.enable  (adv & (clear | (sum_valid & sum_select\[tile\]))),$/      .enable  (adv \& (clear | sum_valid)),/' \
        "$source" > "$work/mre_tile_acc.sv"
      ;;
  esac
  changed=$(diff "$source" "$work/$(basename "$source")" | grep -c '^>')
  test "$changed" -eq 1 || fail "$mutation changed $changed lines of $source, expected 1"

  prove "$task" "$mutation"
  if [ $? -eq 1 ]; then
    echo "PASS $mutation $RESULT"
  else
    echo "FAIL $mutation was not caught: $RESULT"
    failed=$((failed + 1))
  fi
done
test "$failed" -eq 0 || fail "$failed of 5 broken copies were not caught, $((SECONDS - start)) s"
echo "PASS $name 5 broken copies fail their proof, $((SECONDS - start)) s"
