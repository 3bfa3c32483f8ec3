#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Sign-off run and the project's own layout checks
# ============================================================================
# Every step runs, on the databases as they stand, and the script exits 1 if
# any step failed. SIGNOFF PASS is the only passing verdict of the command.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/blois_mre}
THREADS=${THREADS:-8}
PYTHON=${PYTHON:-python3}
# One layout, signed off at each speed grade
SIGNOFF_CONFIGS=${SIGNOFF_CONFIGS:-blois_mre_1ghz blois_mre}
SIGNOFF_OUT_DIR=${SIGNOFF_OUT_DIR:-build/signoff}
FINAL=${FINAL:-$BUILD/7_eco}
SCAN_LOG=${SCAN_LOG:-$BUILD/logs/3_place.log}
LIB_DIR=${LIB_DIR:-$BUILD/lib}
# Extra options of the sign-off command, such as --record
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
reports=$(dirname "$FINAL")/reports
mkdir -p "$reports"
passed=0
failed=0
open_items=0
summary=$reports/signoff_summary.txt
: > "$summary"

# A miss of an own check whose name stands as a key in signoff/pending is
# open, with the figure and cause given there, and not a failure
pending_reason() {
  test -f signoff/pending && awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  local reason
  echo "=== $name"
  if "$@" > "$reports/signoff_$name.txt" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name $((SECONDS - start)) s" | tee -a "$summary"
  elif reason=$(pending_reason "$name") && [ -n "$reason" ]; then
    open_items=$((open_items + 1))
    echo "OPEN $name $((SECONDS - start)) s: $reason" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL $name $((SECONDS - start)) s" | tee -a "$summary"
  fi
  tail -n 12 "$reports/signoff_$name.txt"
}

for file in "$FINAL.odb" "$FINAL.gds" "$FINAL.spef" "$FINAL.v"; do
  test -f "$file" || { echo "FAIL setup: $file is missing"; exit 1; }
done

# The sign-off command runs beside the own checks, on what is left of the
# cores, one configuration after the other
: > "$reports/signoff_runs.txt"
(
  for config in $SIGNOFF_CONFIGS; do
    start=$SECONDS
    signoff run "signoff/$config.toml" --out "$SIGNOFF_OUT_DIR/$config" -j "$THREADS" $SIGNOFF_ARGS \
      > "$reports/signoff_$config.txt" 2>&1
    echo "$config exit $? $((SECONDS - start)) s" >> "$reports/signoff_runs.txt"
  done
) &
signoff_pid=$!

step scan_check env BUILD="$BUILD" SCAN_DB="$FINAL.odb" SCAN_LOG="$SCAN_LOG" scripts/scan_shift.sh
step x_check make x_check BUILD="$BUILD"
step x_check_netlist make x_check_netlist BUILD="$BUILD" X_NETLIST="$FINAL.v"
step bench_netlist make bench_netlist BUILD="$BUILD" NETLIST="$FINAL.v"
step prove make prove BUILD="$BUILD"
step figures env FIGURES_DB="$FINAL.odb" \
  openroad -no_splash -exit scripts/layout_figures.tcl
for corner in SS TT FF; do
  step "clock_$corner" env CLOCK_DB="$FINAL.odb" CLOCK_SPEF="$FINAL.spef" \
    CLOCK_CORNER=$corner CLOCK_LIB_DIR="$LIB_DIR" \
    openroad -no_splash -exit scripts/clock_report.tcl
done

# The views: every port of each model against the netlist, and the abstract
# and every arc of both models against release 1.2's
step views_compare make views_compare BUILD="$BUILD"
step abstract_compare make abstract_compare BUILD="$BUILD"
step models_compare make models_compare BUILD="$BUILD"

# Each own check must fail on a bad input
step views_compare_fails make views_compare_fails BUILD="$BUILD"
step abstract_compare_fails make abstract_compare_fails BUILD="$BUILD"
step models_compare_fails make models_compare_fails BUILD="$BUILD"
step figures_fails make figures_selftest BUILD="$BUILD"
step clock_fails make clock_report_selftest BUILD="$BUILD"
step x_check_netlist_fails make x_check_netlist_selftest BUILD="$BUILD" X_NETLIST="$FINAL.v"
step prove_fails make prove_selftest BUILD="$BUILD"

wait "$signoff_pid"

# SIGNOFF OPEN exits 0 with every miss on the pending list; only PASS signs off
for config in $SIGNOFF_CONFIGS; do
  log=$reports/signoff_$config.txt
  tail -n 60 "$log"
  seconds=$(awk -v name="$config" '$1 == name { print $4 }' "$reports/signoff_runs.txt")
  if grep -q "^$config exit 0 " "$reports/signoff_runs.txt" && tail -n 1 "$log" | grep -q "^SIGNOFF PASS"; then
    passed=$((passed + 1))
    echo "PASS signoff $config $seconds s" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL signoff $config $seconds s: $(tail -n 1 "$log")" | tee -a "$summary"
  fi
done

# The block's drop per rail within the share that release 1.0 gave it, at
# each grade's power, and the check must fail on a limit below the drop
for config in $SIGNOFF_CONFIGS; do
  step "ir_share_$config" $PYTHON scripts/ir_share.py "$SIGNOFF_OUT_DIR/$config/report.json"
done
ir_share_fails() {
  local output
  output=$($PYTHON scripts/ir_share.py "$SIGNOFF_OUT_DIR/blois_mre_1ghz/report.json" --limit VDD=0.1 --limit VSS=0.1)
  local status=$?
  echo "$output"
  [ "$status" -ne 0 ] && grep -q "^FAIL ir_share VDD [0-9.]*% against 0.10%" <<< "$output" \
    && grep -q "^FAIL ir_share VSS [0-9.]*% against 0.10%" <<< "$output"
}
step ir_share_fails ir_share_fails

echo "$passed passed, $open_items open, $failed failed" | tee -a "$summary"
test "$failed" -eq 0
