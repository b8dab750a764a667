#!/bin/sh
# Scan shift simulation of every chain: scan_shift.sh NETLIST.v or DATABASE.odb
set -e

input=$1
here=$(dirname "$0")
out=${OUT:-build/check/scan_shift}
mkdir -p "$out"

netlist=$input
case $input in
  *.odb)
    netlist=$out/netlist.v
    rm -f "$netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$input" "$netlist" > "$out/write_netlist.tcl"
    openroad -exit -no_init -no_splash -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
      { cat "$out/write_netlist.log"; exit 1; }
    ;;
esac
test -s "$netlist" || { echo "no netlist at $netlist"; exit 1; }

tclsh "$here/scan_chains.tcl" "$netlist" 16 "$out"

"$here/cell_models.sh" "$out/cells.v"
iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb \
  "$here/scan_shift_tb.sv" "$netlist" "$out/cells.v" model/macros/*.v > "$out/iverilog.log" 2>&1 ||
  { cat "$out/iverilog.log"; exit 1; }
grep -v "sorry: ifnone" "$out/iverilog.log" || true
vvp -n "$out/sim.vvp" $(cat "$out/plusargs")
