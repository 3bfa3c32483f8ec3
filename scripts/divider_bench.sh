#!/usr/bin/env bash
# =============================================================================
# divider_bench.sh  Divider unit bench and its broken copy
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/blois_mre}
JOBS=${JOBS:-3}
DIVIDER_RANDOMS=${DIVIDER_RANDOMS:-100000}

case "${1:-}" in
  "")
    name=divider_bench
    ;;
  --selftest)
    name=divider_bench_selftest
    ;;
  *)
    echo "FAIL divider_bench unknown option $1"
    exit 1
    ;;
esac

work=$BUILD/$name

fail() {
  echo "FAIL $name $*"
  exit 1
}

for tool in gcc verilator; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
for path in rtl/mre_pkg.sv rtl/mre_normalize.sv rtl/mre_divider.sv tb/mre_divider_tb.sv model/mre_model.c; do
  test -f "$path" || fail "missing $path"
done

rm -rf "$work"
mkdir -p "$work"

# Broken copies. In the divider the bound for digit 2 of the lowest divisor
# eighth moves from 12 to 13 sixteenths, outside its range, so some
# remainders outgrow 2/3 d. In the normalization bit 11 of the unshifted
# dividend is lost after the shift of 4, a mutant that the sign-off bench
# leaves alive in the blue-row instance.
copies=rtl
if [ "$name" = divider_bench_selftest ]; then
  copies="selection normalize"
  mkdir -p "$work/selection" "$work/normalize"
  cp rtl/mre_normalize.sv "$work/selection/"
  sed "/3'd0: begin/,/end/s/bound_two   = 7'sd12;/bound_two   = 7'sd13;/" rtl/mre_divider.sv \
    > "$work/selection/mre_divider.sv"
  test "$(diff rtl/mre_divider.sv "$work/selection/mre_divider.sv" | grep -c '^>')" -eq 1 \
    || fail "the digit 2 bound of the lowest divisor eighth was not found"
  cp rtl/mre_divider.sv "$work/normalize/"
  sed "s/: dividend_stage\[level\];$/: dividend_stage[level] \& ~(level == 2 ? 31'h800 : 31'h0);/" \
    rtl/mre_normalize.sv > "$work/normalize/mre_normalize.sv"
  test "$(diff rtl/mre_normalize.sv "$work/normalize/mre_normalize.sv" | grep -c '^>')" -eq 1 \
    || fail "the dividend shift of the normalization was not found"
fi

# The C model is compiled as C and linked into the bench
gcc -O2 -std=c11 -Wall -Wextra -Werror -c -o "$work/mre_model.o" model/mre_model.c > "$work/model.log" 2>&1 \
  || fail "model not compiled, see $work/model.log"

# Two seeds for each copy, each with the directed operands and its random
# ones, the second with gaps of up to three cycles between divisions
failed=0
for copy in $copies; do
  folder=$work/$copy
  if [ "$copy" = rtl ]; then
    folder=rtl
  fi
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j "$JOBS" \
    --top-module mre_divider_tb --Mdir "$work/obj_$copy" -o bench \
    rtl/mre_pkg.sv "$folder/mre_normalize.sv" "$folder/mre_divider.sv" tb/mre_divider_tb.sv "$PWD/$work/mre_model.o" \
    > "$work/build_$copy.log" 2>&1 || fail "verilator failed, see $work/build_$copy.log"
  for seed in 1 2; do
    log=$work/run.$copy.seed$seed.log
    "$work/obj_$copy/bench" +seed=$seed +gaps=$((seed - 1)) +randoms="$DIVIDER_RANDOMS" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
       && ! grep -q "BENCH FAIL" "$log"; then
      result=pass
    else
      result=fail
    fi
    if [ "$copy" = rtl ]; then
      if [ "$result" = pass ]; then
        echo "PASS $name seed $seed: $(grep -m 1 '^divider:' "$log")"
      else
        echo "FAIL $name seed $seed: $(grep -m 1 'BENCH FAIL' "$log"), see $log"
        failed=$((failed + 1))
      fi
    elif [ "$result" = fail ] && grep -q "BENCH FAIL divider:" "$log"; then
      echo "PASS $name seed $seed stops on the $copy copy"
      echo "  $(grep -m 1 'BENCH FAIL' "$log")"
    else
      echo "FAIL $name seed $seed passed the $copy copy, see $log"
      failed=$((failed + 1))
    fi
  done
done
test "$failed" -eq 0
