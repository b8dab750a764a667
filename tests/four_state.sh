#!/bin/sh
# Four-state simulation of a netlist:
#   four_state.sh NETLIST.v or DATABASE.odb [PLUSARG...]
# A database is written out as a netlist first ($OUT/netlist.v), so that
# the simulation sees the block as laid out: scan stitch, spare cells, hook
# gates, repair buffers and any metal-only change.
set -e

input=$1
shift
here=$(dirname "$0")
out=${OUT:-build/check/four_state}
mkdir -p "$out"

netlist=$input
case $input in
  *.odb)
    test -s "$input" || { echo "no database at $input"; exit 1; }
    netlist=$out/netlist.v
    rm -f "$netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$netlist" > "$out/write_netlist.tcl"
    openroad -exit -no_init -no_splash -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
      { cat "$out/write_netlist.log"; exit 1; }
    ;;
esac
test -s "$netlist" || { echo "no netlist at $netlist"; exit 1; }
echo "simulating $netlist"

"$here/cell_models.sh" "$out/cells.v"
iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb \
  "$here/four_state_tb.sv" "$netlist" "$out/cells.v" model/macros/*.v > "$out/iverilog.log" 2>&1 ||
  { cat "$out/iverilog.log"; exit 1; }
grep -v "sorry: ifnone" "$out/iverilog.log" || true
vvp -n "$out/sim.vvp" "$@"
