#!/bin/sh
# Four-state simulation of a netlist: four_state.sh NETLIST [PLUSARG...]
set -e

netlist=$1
shift
here=$(dirname "$0")
out=${OUT:-build/check/four_state}
mkdir -p "$out"
test -s "$netlist" || { echo "no netlist at $netlist"; exit 1; }

"$here/cell_models.sh" "$out/cells.v"
iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb \
  "$here/four_state_tb.sv" "$netlist" "$out/cells.v" model/macros/*.v > "$out/iverilog.log" 2>&1 ||
  { cat "$out/iverilog.log"; exit 1; }
grep -v "sorry: ifnone" "$out/iverilog.log" || true
vvp -n "$out/sim.vvp" "$@"
