#!/bin/sh
# Payload-read envelope probe (run record r20_envelope): the bench with
# tests/r20_probe.patch, which adds four load plusargs to payload_done
# (+done_min, +done_max, +loss_pct, +enq_bearers) and a log of fence
# episodes, built from a copy of the tree; runs one load point over seeds.
#
#   tests/r20_probe.sh OUT "SEEDS" [PLUSARGS...]
#
# Prints a line per seed with the sustained enqueue and egress rates and
# the bench's verdict. A bench verdict of FAIL is a finding of the probe
# (for example egress under 0.99 outside the envelope), not an error; a
# run without a verdict or without the sustained line fails the script.
set -e
out=$1
seeds=$2
shift 2
mkdir -p "$out"
rm -rf "$out/src"
mkdir -p "$out/src"
cp -r rtl tb model design.json "$out/src/"
patch -s -d "$out/src" -p1 < tests/r20_probe.patch
cat > "$out/icg.sv" <<'MODEL'
// Behavioural clock gate for RTL simulation
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
MODEL
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' design.json "$out/src")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module wishram_tb -o bench --x-initial unique --x-assign unique \
  -I"$out/src/model" -I"$out/src/tb" -I"$out/src/rtl" \
  "$out/icg.sv" "$out"/src/model/macros/*.v $rtl "$out/src/model/wishram_ref.sv" "$out/src/tb/wishram_tb.sv" > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; echo "R20 PROBE FAIL: the bench did not build"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; echo "R20 PROBE FAIL: the bench did not compile"; exit 1; }
status=0
for seed in $seeds; do
  log=$out/seed_$seed.log
  timeout 600 "$out/obj/bench" +test=payload_done +seed="$seed" "$@" > "$log" 2>&1 || true
  line=$(grep -o 'payload_done sustained: [0-9]* cycles, enqueue [0-9.]*, egress [0-9.]*' "$log" | tail -1)
  verdict=$(grep -o '^BENCH [A-Z]*' "$log" | tail -1)
  if [ -z "$line" ] || [ -z "$verdict" ]; then
    echo "seed $seed: no sustained line or no verdict (see $log)"
    status=1
  else
    echo "seed $seed: $line; $verdict"
  fi
done
[ $status -eq 0 ] || { echo "R20 PROBE FAIL: runs without figures"; exit 1; }
echo "R20 PROBE DONE: seeds $seeds, $*"
