#!/usr/bin/env bash
# =============================================================================
# bench_selftest.sh  Bench rules and checksums on broken copies
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/blois_mre}
work=$BUILD/bench_selftest
failed=0

fail() {
  echo "FAIL bench_selftest $*"
  exit 1
}

# expect NAME CHECK LOG: the run must have failed first on CHECK
expect() {
  local first
  first=$(grep -h -m 1 "BENCH FAIL" "$3" 2>/dev/null)
  if [[ $first == "BENCH FAIL $2:"* ]]; then
    echo "PASS bench_selftest $1 stops on $2"
    echo "  $first"
  else
    echo "FAIL bench_selftest $1 did not stop on $2: ${first:-no failure}, see $3"
    failed=$((failed + 1))
  fi
}

rm -rf "$work"
mkdir -p "$work/latency" "$work/halves" "$work/output_sum" "$work/input_sum"

# RTL copy with a 13-cycle division
# The step counter gains a bit and the last step moves from 7 to 11, so the
# write comes 13 cycles after the load.
sed -e 's/logic \[2:0\] step;/logic [3:0] step;/' -e "s/3'd7/4'd11/g" \
  rtl/mre_divider.sv > "$work/latency/mre_divider.sv"
test "$(diff rtl/mre_divider.sv "$work/latency/mre_divider.sv" | grep -c '^>')" -eq 4 \
  || fail "the divider's step counter and last step were not found"

# RTL copy with divider 3 loaded, so written, one cycle after divider 1
sed -e 's/^  assign div_load\[3\] = adv \&\& close5 \&\& odd_window3;$/  logic late_load;\
\
  always_ff @(posedge clk) begin\
    late_load <= adv \&\& close5 \&\& odd_window3;\
  end\
\
  assign div_load[3] = late_load;/' rtl/mre_regress.sv > "$work/halves/mre_regress.sv"
grep -q "assign div_load\[3\] = late_load;" "$work/halves/mre_regress.sv" \
  || fail "the load of divider 3 was not found"

# Each RTL copy must stop the workload run on its own rule
for copy in latency:divider_latency halves:coef_rf_halves; do
  folder=${copy%%:*}
  BENCH_RTL=$work/$folder BENCH_WORK=$work/$folder/bench scripts/bench.sh "+test=workload" \
    > "$work/$folder.log" 2>&1
  expect "$folder copy" "${copy#*:}" "$work/$folder/bench/run.test=workload.log"
done

# Case copies of tall_stripes with one checksum changed
# Record 4 is stripe 3 of the first frame, so the runs stop within 20 lines.
bench=$BUILD/bench/obj/bench
if [ ! -x "$bench" ] || [ -n "$(find tb rtl design.json -newer "$bench")" ]; then
  scripts/bench.sh "+test=apb" > "$work/bench.log" 2>&1 || fail "bench not built, see $work/bench.log"
fi
for copy in output_sum:out_checksum:54 input_sum:case_generator:38; do
  IFS=: read -r folder check column <<< "$copy"
  for kind in cfg coef map; do
    cp "tests/cases/tall_stripes_$kind.hex" "$work/$folder/" || fail "no tall_stripes case"
  done
  awk -v column="$column" 'NR == 6 { digit = substr($0, column, 1); $0 = substr($0, 1, column - 1) \
    (digit == "0" ? "1" : "0") substr($0, column + 1) } { print }' \
    tests/cases/tall_stripes_stripes.hex > "$work/$folder/tall_stripes_stripes.hex"
  test "$(diff tests/cases/tall_stripes_stripes.hex "$work/$folder/tall_stripes_stripes.hex" | grep -c '^>')" -eq 1 \
    || fail "the checksum of record 4 was not changed"
  "$bench" +test=stream +case=tall_stripes +cases="$work/$folder" +period_ns=1.176 > "$work/$folder.log" 2>&1
  expect "$folder copy" "$check" "$work/$folder.log"
done
test "$failed" -eq 0
