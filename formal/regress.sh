#!/usr/bin/env bash
# =============================================================================
# regress.sh  Retimed regression, window and decode proofs, self-test
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/blois_mre}
# The broken copy pick_shared takes 270 s on a quiet machine and passed 300
# s beside a routing run
FORMAL_TIMEOUT=${FORMAL_TIMEOUT:-900}
start=$SECONDS

case "${1:-}" in
  "")
    selftest=0
    name=regress
    ;;
  --selftest)
    selftest=1
    name=regress_selftest
    ;;
  *)
    echo "FAIL regress unknown option $1"
    exit 1
    ;;
esac

work=$BUILD/formal_regress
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
sources="rtl/mre_pkg.sv rtl/mre_clk_gate.sv rtl/mre_csa_tree.sv rtl/mre_prefix_add.sv
  rtl/mre_product_rows.sv rtl/mre_square_rows.sv rtl/mre_regress.sv rtl/mre_ctrl.sv
  rtl/mre_window.sv rtl/mre_normalize.sv formal/regress_before.sv formal/regress_retimed.sv
  formal/regress_equiv.ys formal/clock_pass.sv formal/window_equiv.ys
  formal/ctrl_decode.sv formal/ctrl_decode.sby"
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

# Release 1.2 regression with its square rows, and window
release=v1.2
if ! git rev-parse -q --verify "$release^{commit}" > /dev/null; then
  release=d041638
fi
git rev-parse -q --verify "$release^{commit}" > /dev/null || fail "neither tag v1.2 nor commit d041638 is in git"
# The regression before its retiming: stages 1 to 4 of release 1.2 with the
# operand stage of the SRT divider, whose ports it shares
before=0c63ec1
git rev-parse -q --verify "$before^{commit}" > /dev/null || fail "commit $before is not in git"
git show "$before:rtl/mre_regress.sv" \
  | sed -e "s/^module mre_regress$/module mre_regress_before/" -e "s/^    mre_square_rows #($/    mre_square_rows_before #(/" \
  > "$work/mre_regress_before.sv"
git show "$before:rtl/mre_square_rows.sv" | sed "s/^module mre_square_rows #($/module mre_square_rows_before #(/" \
  > "$work/mre_square_rows_before.sv"
test "$(grep -c "^module mre_regress_before$" "$work/mre_regress_before.sv")" -eq 1 \
  || fail "module mre_regress of rtl/mre_regress.sv not found at $before"
test "$(grep -c "^    mre_square_rows_before #($" "$work/mre_regress_before.sv")" -eq 2 \
  || fail "expected two square row instances in rtl/mre_regress.sv at $before"
test "$(grep -c "^module mre_square_rows_before #($" "$work/mre_square_rows_before.sv")" -eq 1 \
  || fail "module mre_square_rows of rtl/mre_square_rows.sv not found at $before"
git show "$release:rtl/mre_window.sv" | sed "s/^module mre_window ($/module mre_window_v1_2 (/" \
  > "$work/mre_window_v1_2.sv"
test "$(grep -c "^module mre_window_v1_2 ($" "$work/mre_window_v1_2.sv")" -eq 1 \
  || fail "module mre_window of rtl/mre_window.sv not found at $release"

# prove TASK RUN: the regress or window equivalence (Yosys induction) or the
# ctrl decode (sby k-induction) in the folder RUN
# Returns 0 on a proof, 1 on a counterexample or unproven pair, 2 on anything
# else. RESULT holds the line to print.
prove() {
  local task=$1 run=$2 log=$work/$2.log begin=$SECONDS status done_line engine depth assertion unproven
  if [ "$task" != ctrl ]; then
    (cd "$work" && TMPDIR=/tmp timeout "$FORMAL_TIMEOUT" yosys -q -l "$run.yosys.log" "${task}_equiv.ys") > "$log" 2>&1
  else
    (cd "$work" && timeout "$FORMAL_TIMEOUT" sby -f -j 2 -d "$run" ctrl_decode.sby) > "$log" 2>&1
  fi
  status=$?
  local seconds=$((SECONDS - begin))
  if [ "$status" -eq 124 ]; then
    RESULT="$task timed out after $FORMAL_TIMEOUT s, see $log"
    return 2
  fi

  if [ "$task" != ctrl ]; then
    local pairs
    pairs=$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and 0 are unproven\.$/\1/p' "$work/$run.yosys.log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ -n "$pairs" ]; then
      RESULT="$task by induction, equiv_induct, $pairs signal pairs, $seconds s"
      return 0
    fi
    unproven=$(sed -n 's/.*Found \([0-9]*\) unproven \$equiv cells in .equiv_status -assert.*/\1/p' "$work/$run.yosys.log" "$log" | head -n 1)
    if [ "$status" -ne 0 ] && [ -n "$unproven" ]; then
      RESULT="$task $unproven signal pairs unproven, $seconds s, see $work/$run.yosys.log"
      return 1
    fi
    RESULT="$task no result from yosys, see $log"
    return 2
  fi

  done_line=$(grep -o "DONE (.*)" "$log" | tail -n 1)
  engine=$(sed -n 's/.*summary: engine_0 (\(.*\)) returned.*/\1/p' "$log" | head -n 1)
  depth=$(sed -n 's/^depth //p' "$work/ctrl_decode.sby")
  if [ "$status" -eq 0 ] && [ "$done_line" = "DONE (PASS, rc=0)" ] && grep -q "successful proof by k-induction" "$log"; then
    RESULT="$task by k-induction, $engine, depth $depth, $seconds s"
    return 0
  fi
  assertion=$(sed -n 's/.*failed assertion .* at \(ctrl_decode\.sv:[0-9]*\)[.0-9-]* step \([0-9]*\).*/\1 at step \2/p' "$log" | head -n 1)
  if [[ $done_line == "DONE (FAIL, rc=2)" ]] && [ -n "$assertion" ]; then
    RESULT="$task counterexample, $assertion, $engine, $seconds s, trace $work/$run/engine_0/trace.vcd"
    return 1
  fi
  RESULT="$task ${done_line:-no result from sby}, see $log"
  return 2
}

# Proofs
if [ "$selftest" -eq 0 ]; then
  failed=0
  for task in regress window ctrl; do
    prove "$task" "$task"
    if [ $? -eq 0 ]; then
      echo "PASS $RESULT"
    else
      echo "FAIL $RESULT"
      failed=$((failed + 1))
    fi
  done
  test "$failed" -eq 0 || fail "$failed of 3 proofs did not pass, $((SECONDS - start)) s"
  echo "PASS $name 3 proofs, $((SECONDS - start)) s"
  exit 0
fi

# Broken copies
# pick_shared gives group B rows the group A column.
# color_constant drops one of the four ones of the complemented subtrahends.
# magnitude_sign leaves the square rows the two's complement of a negative hq.
# scale_unsigned zero-extends Sh and Sd in the rows of their products by R(12).
# last_from_first loads the last-beat copies from the first-beat flag.
# row_no_restart keeps the row parity over the first row of a stripe.
# phase_late loads the decode from frame_phase, a cycle after a frame start.
failed=0
for mutation in pick_shared color_constant magnitude_sign scale_unsigned last_from_first row_no_restart phase_late; do
  cp rtl/mre_regress.sv rtl/mre_ctrl.sv rtl/mre_window.sv "$work/"
  case $mutation in
    pick_shared)
      source=rtl/mre_regress.sv
      task=regress
      sed 's/^      assign odd = ~win_pick\[5\*(row-1) +: 5\];$/      assign odd = win_pick[5*(row-1) +: 5];/' "$source" > "$work/mre_regress.sv"
      ;;
    color_constant)
      source=rtl/mre_regress.sv
      task=regress
      sed "s/^    assign color_rows\[5\] = 18'd4;$/    assign color_rows[5] = 18'd3;/" "$source" > "$work/mre_regress.sv"
      ;;
    magnitude_sign)
      source=rtl/mre_regress.sv
      task=regress
      sed 's/^\(    assign hq_magnitude_next\[row\] = hq_next\[row\]\[10:0\]\) ^ .*;$/\1;/' "$source" > "$work/mre_regress.sv"
      ;;
    scale_unsigned)
      source=rtl/mre_regress.sv
      task=regress
      sed "s/^      assign rows\[term\] = 26'(\$signed(scale_value\[operand\])) << (2 \* term);$/      assign rows[term] = 26'(scale_value[operand]) << (2 * term);/" \
        "$source" > "$work/mre_regress.sv"
      ;;
    last_from_first)
      source=rtl/mre_window.sv
      task=window
      sed 's/^      last_beat\[row\] <= stage7_last;$/      last_beat[row] <= stage7_first;/' "$source" > "$work/mre_window.sv"
      ;;
    row_no_restart)
      source=rtl/mre_ctrl.sv
      task=ctrl
      sed "s/^      row_odd_next = (stage_top\[7\] == TOP_ROW0) ? 1'b0 : ~win_row\[0\];$/      row_odd_next = ~win_row[0];/" \
        "$source" > "$work/mre_ctrl.sv"
      ;;
    phase_late)
      source=rtl/mre_ctrl.sv
      task=ctrl
      sed 's/^      phase_next = cfg_phase;$/      phase_next = frame_phase;/' "$source" > "$work/mre_ctrl.sv"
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
test "$failed" -eq 0 || fail "$failed of 7 broken copies were not caught, $((SECONDS - start)) s"
echo "PASS $name 7 broken copies fail their proof, $((SECONDS - start)) s"
