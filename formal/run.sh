#!/usr/bin/env bash
# =============================================================================
# run.sh  SRAM clock gate equivalence proofs and self-test
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/blois_mre}
FORMAL_TIMEOUT=${FORMAL_TIMEOUT:-60}
start=$SECONDS

case "${1:-}" in
  "")
    selftest=0
    name=sram_gate
    ;;
  --selftest)
    selftest=1
    name=sram_gate_selftest
    ;;
  *)
    echo "FAIL sram_gate unknown option $1"
    exit 1
    ;;
esac

work=$BUILD/formal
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
sources="rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram_256x64.sv rtl/mre_clk_gate.sv
  rtl/mre_sram_128x64.sv rtl/mre_sram_256x64.sv formal/sram_gate_miter.sv formal/sram_gate.sby"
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

# Release 1.1 wrappers
release=v1.1
if ! git rev-parse -q --verify "$release^{commit}" > /dev/null; then
  release=2d94e62
fi
git rev-parse -q --verify "$release^{commit}" > /dev/null || fail "neither tag v1.1 nor commit 2d94e62 is in git"
for size in 128x64 256x64; do
  git show "$release:rtl/mre_sram_$size.sv" | sed "s/^module mre_sram_$size (/module mre_sram_${size}_v1_1 (/" \
    > "$work/mre_sram_${size}_v1_1.sv"
  grep -q "^module mre_sram_${size}_v1_1 (" "$work/mre_sram_${size}_v1_1.sv" \
    || fail "module mre_sram_$size of rtl/mre_sram_$size.sv not found at $release"
done

# prove TASK RUN: one task of sram_gate.sby in the folder RUN
# Returns 0 on a proof, 1 on a counterexample, 2 on anything else. RESULT
# holds the line to print.
prove() {
  local task=$1 run=$2 log=$work/$2.log begin=$SECONDS status done_line engine depth assertion
  (cd "$work" && timeout "$FORMAL_TIMEOUT" sby -f -j 2 -d "$run" sram_gate.sby "$task") > "$log" 2>&1
  status=$?
  local seconds=$((SECONDS - begin))
  if [ "$status" -eq 124 ]; then
    RESULT="$task timed out after $FORMAL_TIMEOUT s, see $log"
    return 2
  fi
  done_line=$(grep -o "DONE (.*)" "$log" | tail -n 1)
  engine=$(sed -n 's/.*summary: engine_0 (\(.*\)) returned.*/\1/p' "$log" | head -n 1)
  depth=$(sed -n 's/^depth //p' "$work/sram_gate.sby")
  if [ "$status" -eq 0 ] && [ "$done_line" = "DONE (PASS, rc=0)" ] && grep -q "successful proof by k-induction" "$log"; then
    RESULT="$task by k-induction, $engine, depth $depth, $seconds s"
    return 0
  fi
  assertion=$(sed -n 's/.*failed assertion .* at \(sram_gate_miter\.sv:[0-9]*\)[.0-9-]* step \([0-9]*\).*/\1 at step \2/p' "$log" | head -n 1)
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
  for task in sram_128x64 sram_256x64; do
    prove "$task" "$task"
    if [ $? -eq 0 ]; then
      echo "PASS $RESULT"
    else
      echo "FAIL $RESULT"
      failed=$((failed + 1))
    fi
  done
  test "$failed" -eq 0 || fail "$failed of 2 proofs did not pass, $((SECONDS - start)) s"
  echo "PASS $name 2 proofs, $((SECONDS - start)) s"
  exit 0
fi

# Broken copies
# enable_from_write opens the gate on we, so a read gets no clock edge.
# always_enabled ties SE and the macro's ce_in high, so every edge acts.
failed=0
for mutation in enable_from_write always_enabled; do
  for size in 128x64 256x64; do
    # The other size keeps its own wrapper
    cp rtl/mre_sram_128x64.sv rtl/mre_sram_256x64.sv "$work/"

    source=rtl/mre_sram_$size.sv
    case $mutation in
      enable_from_write)
        sed 's/^    \.enable  (ce),$/    .enable  (we),/' "$source" > "$work/mre_sram_$size.sv"
        expected=1
        ;;
      always_enabled)
        sed -e "s/^    \.scan_en (scan_en),$/    .scan_en (1'b1),/" \
            -e "s/^    \.ce_in   (ce),$/    .ce_in   (1'b1),/" "$source" > "$work/mre_sram_$size.sv"
        expected=2
        ;;
    esac
    changed=$(diff "$source" "$work/mre_sram_$size.sv" | grep -c '^>')
    test "$changed" -eq "$expected" || fail "$mutation changed $changed lines of $source, expected $expected"

    prove "sram_$size" "${mutation}_$size"
    if [ $? -eq 1 ]; then
      echo "PASS $mutation $RESULT"
    else
      echo "FAIL $mutation was not caught: $RESULT"
      failed=$((failed + 1))
    fi
  done
done
test "$failed" -eq 0 || fail "$failed of 4 broken copies were not caught, $((SECONDS - start)) s"
echo "PASS $name 4 broken copies fail their proof, $((SECONDS - start)) s"
