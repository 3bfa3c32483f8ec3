#!/usr/bin/env bash
# =============================================================================
# reset_port_bench.sh  Handshake ports across resets, and broken copies
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/blois_mre}
PYTHON=${PYTHON:-python3}
JOBS=${JOBS:-3}
start=$SECONDS

case "${1:-}" in
  "")
    selftest=0
    name=reset_port_bench
    ;;
  --selftest)
    selftest=1
    name=reset_port_bench_selftest
    ;;
  *)
    echo "FAIL reset_port_bench unknown option $1"
    exit 1
    ;;
esac

work=$BUILD/$name

fail() {
  echo "FAIL $name $*"
  exit 1
}

command -v verilator > /dev/null || fail "missing tool verilator"
rtl=$($PYTHON -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list of design.json"
test -n "$rtl" || fail "no RTL files in design.json"
for path in $rtl tb/mre_tb_port_rules.sv tb/mre_reset_port_tb.sv scripts/cell_models.sh; do
  test -f "$path" || fail "missing $path"
done

rm -rf "$work"
mkdir -p "$work"

# Clock gate models
scripts/cell_models.sh "$work/cells" > "$work/cells.log" 2>&1 || fail "cell models not built, see $work/cells.log"

# Broken copies
# Each handshake output is its register again, without the synchronized
# reset in its gate, which is the output stage before the gates came in.
# break_copy FILE LINES SED...: copy FILE with the sed expressions, which must
# change exactly LINES lines, each into a line without its reset term
break_copy() {
  local file=$1 lines=$2 copy=$work/broken/$(basename "$1")
  shift 2
  sed "$@" "$file" > "$copy"
  test "$(diff "$file" "$copy" | grep -c '^<')" -eq "$lines" \
    && test "$(diff "$file" "$copy" | grep -c '^>')" -eq "$lines" \
    || fail "the gate of $file was not found as expected"
  ! diff "$file" "$copy" | grep '^>' | grep -q 'rst' || fail "$copy still holds a reset term in a changed line"
  rtl=${rtl/$file/$copy}
  echo "$name: $copy"
  diff "$file" "$copy" | grep '^[<>]' | sed 's/^/  /'
}

if [ "$selftest" -eq 1 ]; then
  mkdir -p "$work/broken"
  break_copy rtl/mre_stream_in.sv 1 \
    -e 's/^  assign pix_in_ready = ready_q & !rst_sync;$/  assign pix_in_ready = ready_q;/'
  break_copy rtl/mre_stream_out.sv 1 \
    -e 's/^  assign pix_out_valid = valid_q & !rst_sync;$/  assign pix_out_valid = valid_q;/'
  break_copy rtl/mre_apb_regs.sv 2 \
    -e 's/^  assign apb_pready  = response_ready & ~prst_sync;$/  assign apb_pready  = response_ready;/' \
    -e 's/^  assign apb_pslverr = response_error & ~prst_sync;$/  assign apb_pslverr = response_error;/'
fi

# Build
begin=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -O3 -j "$JOBS" \
  --top-module mre_reset_port_tb --Mdir "$work/obj" -o bench \
  "$work/cells/clock_gates.v" rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram_256x64.sv \
  $rtl tb/mre_tb_port_rules.sv tb/mre_reset_port_tb.sv > "$work/build.log" 2>&1 \
  || fail "verilator failed, see $work/build.log"
echo "$name: built in $((SECONDS - begin)) s"

# Every part in both speed grades, each ending in BENCH PASS
if [ "$selftest" -eq 0 ]; then
  failed=0
  for period in 1.000 1.176; do
    log=$work/run.$period.log
    begin=$SECONDS
    "$work/obj/bench" +period_ns=$period > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && [ "$(grep -v '^- \|^port_reset: ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
       && ! grep -q "BENCH FAIL" "$log"; then
      echo "PASS $name period $period ns, $((SECONDS - begin)) s"
    else
      echo "FAIL $name period $period ns: $(grep -m 1 'BENCH FAIL' "$log"), see $log"
      failed=$((failed + 1))
    fi
    grep -E "^(early|running|drain|readback|STATUS|CTRL|IRQ_EN|UPDATE)|^port_reset: " "$log" | sed 's/^/  /'
  done
  test "$failed" -eq 0 || fail "$failed of 2 runs failed, $((SECONDS - start)) s"
  echo "PASS $name 2 runs, $((SECONDS - start)) s"
  exit 0
fi

# Each part on the broken copies must stop on the port rule, naming exactly
# the outputs that its resets meet
failed=0
for run in early:pix_in_ready drain:pix_out_valid running:pix_in_ready,pix_out_valid readback:apb_pready \
           register:apb_pready go_error:apb_pready,apb_pslverr; do
  part=${run%%:*}
  want=$(echo "${run#*:}" | tr ',' '\n' | sort | tr '\n' ' ')
  log=$work/run.$part.log
  "$work/obj/bench" +part="$part" > "$log" 2>&1
  first=$(grep -m 1 "BENCH FAIL" "$log")
  seen=$(grep "^BENCH FAIL port_reset: " "$log" | awk '{ print $5 }' | sort -u | tr '\n' ' ')
  if ! grep -q "^BENCH PASS" "$log" && [[ $first == "BENCH FAIL port_reset: "* ]] && [ "$seen" = "$want" ]; then
    echo "PASS $part stops on port_reset for ${want% }"
    grep "^BENCH FAIL" "$log" | sed 's/^/  /'
  else
    echo "FAIL $part did not stop on port_reset for exactly ${want% }: ${first:-no failure}, see $log"
    failed=$((failed + 1))
  fi
done
test "$failed" -eq 0 || fail "$failed of 6 parts were not stopped, $((SECONDS - start)) s"
echo "PASS $name 6 parts stop on the broken copies, $((SECONDS - start)) s"
