#!/usr/bin/env bash
# Scan shift and capture through every chain of the netlist, gate level in Icarus.
# Usage: scripts/scan_shift.sh [NETLIST] [--break-chain N]
set -u
cd "$(dirname "$0")/.."

netlist=build/flow/6_final.v
break_chain=""
while [ $# -gt 0 ]; do
  case "$1" in
    --break-chain) break_chain="$2"; shift 2 ;;
    *) netlist="$1"; shift ;;
  esac
done

work="build/scan-sim/$(basename "$netlist" .v)"
[ -z "$break_chain" ] || work="$work-break-$break_chain"
cells="${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$work"
passed=0
failed=0
start=$SECONDS

finish() {
  echo "scan_shift: ${passed} passed, ${failed} failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

# PASS and FAIL lines of a step, echoed and counted
count() {
  local line
  while IFS= read -r line; do
    echo "$line"
    case "$line" in
      PASS*) passed=$((passed + 1)) ;;
      FAIL*) failed=$((failed + 1)) ;;
    esac
  done < "$1"
}

for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_*.v \
            tb/gate/utx_scan_tb.sv tb/gate/scan_chains.py; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file $file"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || finish
echo "netlist $netlist"

if [ -n "$break_chain" ]; then
  python3 tests/cases/scan_break_chain.py "$netlist" "$break_chain" "$work/broken.v" || { failed=$((failed + 1)); finish; }
  netlist="$work/broken.v"
fi

# chains traced from the netlist, lengths passed to the bench
python3 tb/gate/scan_chains.py "$netlist" --prepared "$work/prepared.v" --plusargs "$work/chains.plusargs" \
  > "$work/trace.log" 2>&1
status=$?
count "$work/trace.log"
if [ ! -s "$work/chains.plusargs" ] || ! grep -q '^chain ' "$work/trace.log"; then
  echo "FAIL no chain traced (exit $status)"
  failed=$((failed + 1))
  finish
fi

# The cell models' flops take UNIT_DELAY as their clock-to-output delay. With none, a flop
# behind a clock gate or buffer samples its neighbour's new value, so the shift would skip flops.
if ! iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s utx_scan_tb -o "$work/scan.vvp" \
     "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/sky130_sram_*.v \
     "$work/prepared.v" tb/gate/utx_scan_tb.sv > "$work/build.log" 2>&1; then
  grep -v 'warning\|sorry' "$work/build.log" | head -20
  echo "FAIL bench build, see $work/build.log"
  failed=$((failed + 1))
  finish
fi

vvp -n "$work/scan.vvp" $(cat "$work/chains.plusargs") > "$work/sim.log" 2>&1
count "$work/sim.log"
if ! grep -q '^BENCH ' "$work/sim.log"; then
  tail -n 20 "$work/sim.log"
  echo "FAIL simulation ended without its result"
  failed=$((failed + 1))
fi
echo "time $((SECONDS - start)) s"
finish
