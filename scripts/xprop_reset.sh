#!/usr/bin/env bash
# Four-state reset in Icarus: after all three resets no output port of utx may be unknown.
# Usage: scripts/xprop_reset.sh [NETLIST] [--unknown-input s_axis_tvalid|dsr_gate_valid|ring_in_valid]
set -u
cd "$(dirname "$0")/.."

netlist=build/flow/1_synth.v
plusargs=""
while [ $# -gt 0 ]; do
  case "$1" in
    --unknown-input) plusargs="+unknown_input=$2"; shift 2 ;;
    *) netlist="$1"; shift ;;
  esac
done

work=build/scan-sim/xprop
cells="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$work"
passed=0
failed=0
start=$SECONDS

finish() {
  echo "xprop_reset: ${passed} passed, ${failed} failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for file in "${rtl[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_*.v tb/gate/utx_xprop_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file $file"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || finish

# The RTL if Icarus reads it, else the synthesized netlist. Cell models serve the clock gates in
# both, and their flops take UNIT_DELAY as clock-to-output delay to keep gated clocks race-free.
models=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_*.v)
options=(-g2012 -gno-assertions -DFUNCTIONAL '-DUNIT_DELAY=#1' -s utx_xprop_tb -o "$work/xprop.vvp")
if iverilog "${options[@]}" "${models[@]}" "${rtl[@]}" tb/gate/utx_xprop_tb.sv > "$work/build_rtl.log" 2>&1; then
  echo "design: RTL in design.json order"
else
  echo "design: $netlist, since Icarus does not read the RTL ($(grep -c 'error' "$work/build_rtl.log") errors, first:"
  grep -m 2 'error' "$work/build_rtl.log" | sed 's/^/  /'
  echo ")"
  if [ ! -f "$netlist" ]; then
    echo "FAIL missing file $netlist"
    failed=$((failed + 1))
    finish
  fi
  if ! iverilog "${options[@]}" "${models[@]}" "$netlist" tb/gate/utx_xprop_tb.sv > "$work/build.log" 2>&1; then
    grep -v 'warning\|sorry' "$work/build.log" | head -20
    echo "FAIL bench build, see $work/build.log"
    failed=$((failed + 1))
    finish
  fi
fi

vvp -n "$work/xprop.vvp" $plusargs > "$work/sim.log" 2>&1
while IFS= read -r line; do
  echo "$line"
  case "$line" in
    PASS*) passed=$((passed + 1)) ;;
    FAIL*) failed=$((failed + 1)) ;;
  esac
done < "$work/sim.log"
if ! grep -q '^BENCH ' "$work/sim.log"; then
  echo "FAIL simulation ended without its result"
  failed=$((failed + 1))
fi
echo "time $((SECONDS - start)) s"
finish
