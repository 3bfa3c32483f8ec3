#!/usr/bin/env bash
# =============================================================================
# bench_netlist.sh  Testbench runs on a gate-level netlist
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
JOBS=${JOBS:-3}
NETLIST=${NETLIST:?netlist}
BENCH_SRC=${BENCH_SRC:-.}
BENCH_WORK=${BENCH_WORK:-${BUILD:-build/blois_mre}/bench_netlist}
BENCH_PERIOD_NS=${BENCH_PERIOD_NS:-1.176}
root=$PWD

fail() {
  echo "FAIL bench $*"
  exit 1
}

test -f "$NETLIST" || fail "no netlist $NETLIST"
test -f "$BENCH_SRC/design.json" || fail "no design.json in $BENCH_SRC"
test $# -gt 0 || fail "no bench runs"
netlist=$(realpath "$NETLIST")
rm -rf "$BENCH_WORK"
mkdir -p "$BENCH_WORK"
work=$(realpath "$BENCH_WORK")

# Cell and clock gate models
scripts/cell_models.sh "$work/cells" > "$work/cells.log" 2>&1 || fail "cell models not built, see $work/cells.log"

# Fill, decap and tap cells have no Liberty view and no pins
sed -n 's/^ \([A-Za-z0-9_]*\) [^ ]* ();$/\1/p' "$netlist" | sort -u \
  | awk '{ print "module " $1 " ();\nendmodule" }' > "$work/physical_cells.v"

# Build, from the sources' own root
# The bench takes DEPTH from the package, which the netlist no longer holds.
# The divider and register-file rules reach into RTL modules and are left out.
cd "$BENCH_SRC" || fail "no $BENCH_SRC"
bench=$($PYTHON -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  || fail "cannot read the bench list of design.json"
test -n "$bench" || fail "no bench files in design.json"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -O3 -j "$JOBS" \
  --top-module blois_mre_tb --Mdir "$work/obj" -o bench \
  "$work/cells/cells.v" "$work/cells/clock_gates.v" "$work/physical_cells.v" \
  rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram_256x64.sv rtl/mre_pkg.sv "$netlist" \
  $bench > "$work/build.log" 2>&1 || fail "verilator failed, see $work/build.log"
echo "bench: built on $NETLIST in $((SECONDS - start)) s"

# Runs, named and judged as by scripts/bench.sh
failed=0
for arguments in "$@"; do
  name=$(echo "$arguments" | tr -d '+' | tr ' ' ',')
  log=$work/run.$name.log
  start=$SECONDS
  "$work/obj/bench" $arguments +period_ns="$BENCH_PERIOD_NS" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS bench $name $((SECONDS - start)) s"
  else
    grep -m 1 "BENCH FAIL" "$log"
    echo "FAIL bench $name $((SECONDS - start)) s, see $log"
    failed=$((failed + 1))
  fi
done
cd "$root" || exit 1
test "$failed" -eq 0
