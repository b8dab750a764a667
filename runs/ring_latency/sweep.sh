#!/bin/bash
# Ring latency of an addressed frame against the phase of ring_clk and the
# time at which rst_n falls, with each synchronizer on time or a cycle late.
# Usage: runs/ring_latency/sweep.sh WORK_DIR [JOBS]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl=$here/../../rtl
work=$1
jobs=${2:-12}
mkdir -p "$work"
cp "$rtl"/{ring_node,reg_bridge,reset_sync,sync_bit}.sv "$work"

# Late acknowledge and request: an extra stage ahead of each synchronizer
python3 - "$work" <<'PY'
import sys
work = sys.argv[1]
edits = {
    "ring_node.sv": ("ack", "ring_clk", "  sync_bit u_ack_sync", ".d  (ack_toggle),", "ACK_LATE"),
    "reg_bridge.sv": ("req", "clk", "  sync_bit u_req_sync", ".d  (req_toggle),", "REQ_LATE"),
}
for name, (signal, clock, anchor, port, macro) in edits.items():
    path = f"{work}/{name}"
    text = open(path).read()
    if text.count(anchor) != 1 or text.count(port) != 1:
        sys.exit(f"{name}: synchronizer not found")
    stage = (f"  logic {signal}_late;\n"
             f"  always_ff @(posedge {clock}) {signal}_late <= {signal}_toggle;\n"
             f"  wire {signal}_in = `{macro} ? {signal}_late : {signal}_toggle;\n")
    text = text.replace(anchor, stage + anchor).replace(port, f".d  ({signal}_in),")
    open(path, "w").write(text)
PY

# Variants: acknowledge, request, core reset into the ring, core reset in the core
variants="0000 1000 0100 0010 0001 1100 1010 0110 1110 1111"
for v in $variants; do
  iverilog -g2012 -DACK_LATE=${v:0:1} -DREQ_LATE=${v:1:1} -DRESET_RING_LATE=${v:2:1} -DRESET_CORE_LATE=${v:3:1} \
    -o "$work/sim_$v" "$here/harness.sv" "$work"/{ring_node,reg_bridge,reset_sync,sync_bit}.sv
done

# A frame that is passed on, as a reference
pass=$(vvp -n "$work/sim_0000" +hop=1 | grep '^RESULT')
echo "passed on: $pass"

# Ring phase in 50 ps steps over one ring_clk period, rst_n fall from 29 ns
# before the last byte to 24 ns after it in 100 ps steps
for v in $variants; do
  for phase in $(seq 0 50 4899); do
    for offset in $(seq -29000 100 24000); do
      echo "$phase $offset"
    done
  done | xargs -P "$jobs" -n 2 sh -c "vvp -n $work/sim_$v +ring_phase=\$0 +reset_offset=\$1 | grep '^RESULT'" > "$work/result_$v.txt"
done

python3 - "$work" $variants <<'PY'
import collections, sys
work, variants = sys.argv[1], sys.argv[2:]
expected = 98 * 531
status = 0
print("variant  runs    stopped (done 0)   made (done 1)   latency:count")
for v in variants:
    lines = open(f"{work}/result_{v}.txt").read().split("\n")
    lines = [l for l in lines if l]
    counts = collections.Counter()
    for line in lines:
        f = line.split()
        if f[6] == "none":
            status = 1
            continue
        counts[(int(f[6]), int(f[8]))] += 1
    if len(lines) != expected:
        status = 1
    stopped = sorted(l for l, d in counts if d == 0)
    made = sorted(l for l, d in counts if d == 1)
    span = lambda s: f"{s[0]} to {s[-1]}" if s else "none"
    detail = " ".join(f"{l}/{d}:{n}" for (l, d), n in sorted(counts.items()))
    print(f"{v}     {len(lines):6d}  {span(stopped):17}  {span(made):14}  {detail}")
sys.exit(status)
PY
