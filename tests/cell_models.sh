#!/bin/sh
# Kit cell models for simulation of a netlist, written to $1
set -e

out=$1
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$(dirname "$out")"
: > "$out"

# The kit ships RVT models only, so each one is renamed for LVT and SLVT
# as well. Flop and latch outputs get a 10 ps delay because the models have
# none, and with a zero-delay clock tree each capture would otherwise rest
# on the simulator's order of events within one time step.
for vt in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_*.v "$stdcell"/empty.v; do
    sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" \
      -e 's/^\([[:space:]]*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
      "$file" >> "$out"
  done
done
