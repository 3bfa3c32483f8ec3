#!/usr/bin/env bash
# =============================================================================
# x_check.sh  Four-state simulation through reset, RTL or netlist
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/blois_mre}
PYTHON=${PYTHON:-python3}
X_BREAK=${X_BREAK:-}
# A netlist, such as $BUILD/7_eco.v, in place of the RTL
X_NETLIST=${X_NETLIST:-}
start=$SECONDS

work=$BUILD/x_check
if [ -n "$X_NETLIST" ]; then
  work=${work}_netlist
fi
if [ -n "$X_BREAK" ]; then
  work=${work}_broken
fi

fail() {
  echo "FAIL x_check $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
macros="rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram_256x64.sv"
for path in $macros; do
  test -f "$path" || fail "missing $path"
done

# Cell and clock gate models
scripts/cell_models.sh "$work/cells" > "$work/cells.log" 2>&1 || fail "cell models not built, see $work/cells.log"

if [ -n "$X_NETLIST" ]; then
  test -f "$X_NETLIST" || fail "no netlist $X_NETLIST"
  netlist=$X_NETLIST

  # Negative test
  # A copy in which the reset input of the pix_out_valid flop's next-state
  # logic is cut must fail on pix_out_valid.
  if [ -n "$X_BREAK" ]; then
    netlist=$work/netlist.v
    $PYTHON scripts/x_break_netlist.py "$X_NETLIST" "$netlist" || fail "no broken copy of $X_NETLIST"
  fi

  # Fill, decap and tap cells have no Liberty view and no pins
  sed -n 's/^ \([A-Za-z0-9_]*\) [^ ]* ();$/\1/p' "$netlist" | sort -u \
    | awk '{ print "module " $1 " ();\nendmodule" }' > "$work/physical_cells.v"

  # The Liberty models have no delays. Their flip-flops update by nonblocking
  # assignment, so the zero-delay clock tree does not race its registers.
  sources="$work/cells/cells.v $work/cells/clock_gates.v $work/physical_cells.v $macros $netlist"
  outputs=9
  netlist_flag=1
else
  # RTL in the order of design.json
  rtl=$($PYTHON -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json"
  test -n "$rtl" || fail "no RTL files in design.json"
  for path in $rtl; do
    test -f "$path" || fail "missing $path"
  done

  # Negative test
  # A copy of the output stage whose valid flop has no reset takes the place
  # of the original, and the check must then name pix_out_valid.
  if [ -n "$X_BREAK" ]; then
    sed '/if (rst) begin/,/end else begin/{/valid_q *<= 1.b0;/d}' rtl/mre_stream_out.sv > "$work/mre_stream_out.sv"
    cmp -s rtl/mre_stream_out.sv "$work/mre_stream_out.sv" && fail "the valid flop's reset was not found"
    rtl=${rtl/rtl\/mre_stream_out.sv/$work/mre_stream_out.sv}
    echo "x_check: pix_out_valid loses its reset in $work/mre_stream_out.sv"
  fi
  sources="$work/cells/clock_gates.v $macros $rtl"
  outputs=10
  netlist_flag=0
fi

# Build
# Icarus reads a constant part select in an always_comb as the whole vector.
# That widens the sensitivity only, so its notice is allowed.
iverilog -g2012 -s x_check_tb -P x_check_tb.NETLIST=$netlist_flag -o "$work/x_check.vvp" \
  $sources scripts/x_check.sv > "$work/build.log" 2>&1 || fail "iverilog failed, see $work/build.log"
other=$(grep -v "sorry: constant selects in always_\* processes are not fully supported" "$work/build.log" | grep -ci "error\|sorry\|warning")
test "$other" -eq 0 || fail "$other messages from iverilog, see $work/build.log"

# Simulation
vvp -n "$work/x_check.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|SKIP) " "$work/sim.log" | grep -v "^[A-Z]* x_check"
summary=$(grep -E "^(PASS|FAIL) x_check" "$work/sim.log")
test -n "$summary" || fail "no summary from the simulation, see $work/sim.log"
test "$status" -eq 0 || fail "simulation exit $status, see $work/sim.log"
passed=$(grep -c "^PASS [a-z_]* *known in every sample" "$work/sim.log")
[[ $summary == FAIL* ]] || test "$passed" -eq "$outputs" || fail "$passed outputs reported known, see $work/sim.log"
echo "$summary, $((SECONDS - start)) s"
[[ $summary == PASS* ]]
