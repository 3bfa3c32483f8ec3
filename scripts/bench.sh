#!/usr/bin/env bash
# =============================================================================
# bench.sh  Verilator build and runs of the testbench
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/blois_mre}
PYTHON=${PYTHON:-python3}
JOBS=${JOBS:-3}
BENCH_WORK=${BENCH_WORK:-$BUILD/bench}
BENCH_RTL=${BENCH_RTL:-}
BENCH_PERIOD_NS=${BENCH_PERIOD_NS:-1.176}
work=$BENCH_WORK

fail() {
  echo "FAIL bench $*"
  exit 1
}

mkdir -p "$work"

# Sources in the order of design.json
rtl=$($PYTHON -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the RTL list of design.json"
bench=$($PYTHON -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "cannot read the bench list of design.json"
test -n "$rtl" || fail "no RTL files in design.json"
test -n "$bench" || fail "no bench files in design.json"

# Runs named on the command line, where --design stands for those of design.json
runs=()
for argument in "$@"; do
  if [ "$argument" = "--design" ]; then
    mapfile -t -O ${#runs[@]} runs < <($PYTHON -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
  else
    runs+=("$argument")
  fi
done
test ${#runs[@]} -gt 0 || fail "no bench runs"

# A file of BENCH_RTL takes the place of the RTL file of the same name
sources=""
for path in $rtl; do
  if [ -n "$BENCH_RTL" ] && [ -f "$BENCH_RTL/$(basename "$path")" ]; then
    path=$BENCH_RTL/$(basename "$path")
    echo "bench: $path replaces rtl/$(basename "$path")"
  fi
  test -f "$path" || fail "missing $path"
  sources="$sources $path"
done

# Clock gate model
scripts/cell_models.sh "$work/cells" > "$work/cells.log" 2>&1 || fail "cell models not built, see $work/cells.log"

# Build
# The divider, register-file and port reset rules are bound into the design
# here and not in design.json, because the sign-off bench may not reach inside
# the design.
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -O3 -j "$JOBS" \
  --top-module blois_mre_tb --Mdir "$work/obj" -o bench \
  "$work/cells/clock_gates.v" rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram_256x64.sv \
  $sources $bench tb/mre_tb_rules.sv tb/mre_tb_port_rules.sv > "$work/build.log" 2>&1 \
  || fail "verilator failed, see $work/build.log"
echo "bench: built in $((SECONDS - start)) s"

# Runs, each from the root like the sign-off bench
# The port reset rules print their counts after BENCH PASS, at the end of the
# simulation, so their lines are left out of the last-line test.
failed=0
for arguments in "${runs[@]}"; do
  name=$(echo "$arguments" | tr -d '+' | tr ' ' ',')
  log=$work/run.$name.log
  start=$SECONDS
  "$work/obj/bench" $arguments +period_ns="$BENCH_PERIOD_NS" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- \|^port_reset: ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS bench $name $((SECONDS - start)) s"
  else
    grep -m 1 "BENCH FAIL" "$log"
    echo "FAIL bench $name $((SECONDS - start)) s, see $log"
    failed=$((failed + 1))
  fi

  # edges in reset with a transfer requested, and with the port register high
  counts=$(awk '/^port_reset: / { printf "%s%s %s (%s)", separator, $3, $4, $11; separator = ", " }' "$log")
  test -n "$counts" && echo "  port_reset edges in reset with a request (register high): $counts"
done
test "$failed" -eq 0
