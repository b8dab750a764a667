#!/bin/sh
# Own bench test reset_queue: a core reset while the range queue reads its
# lists. The sign-off bench is locked, so this adds the test to a copy of it
# (tests/reset_queue.patch), builds that copy with the sign-off bench's
# Verilator options, and runs the test with two seeds.
#
#   tests/reset_queue.sh SRC OUT
#
# SRC holds rtl/, model/, tb/ and design.json: the project's root for the
# base revision, the patched copy of eco-source for the ECO revision.
set -e
src=$1
out=$2
seeds="1 2"

rm -rf "$out"
mkdir -p "$out"
cp -r "$src/rtl" "$src/model" "$src/tb" "$src/design.json" "$out/"
patch -s --batch -d "$out" -p1 < tests/reset_queue.patch ||
  { echo "RESET QUEUE FAIL: tests/reset_queue.patch does not apply to $src/tb"; exit 1; }
tests/cell_models.sh "$out/cells.v"
# design.json names its files from the project's root, so the ECO copy's carry its folder
files=$(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
src = sys.argv[2].rstrip("/") + "/"
print(" ".join(sys.argv[3] + "/" + (f[len(src):] if f.startswith(src) else f) for f in d["files"] + d["bench"]["files"]))
' "$out/design.json" "$src" "$out")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$out/design.json")
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 -CFLAGS -O0 --top-module wishram_tb -Mdir "$out/obj" \
  "$out/cells.v" "$out"/model/macros/*.v $files > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; echo "RESET QUEUE FAIL: the bench did not build"; exit 1; }

failed=0
for seed in $seeds; do
  log=$out/seed_$seed.log
  # Run from the copy's root, as the sign-off bench runs from the project's
  (cd "$out" && timeout 300 obj/Vwishram_tb +test=reset_queue +seed="$seed" +period_ns="$period") > "$log" 2>&1 || true
  verdict=$(grep '^BENCH ' "$log" | tail -1)
  steps=$(grep -c '^INFO test reset_queue' "$log" || true)
  if [ "$verdict" = "BENCH PASS" ] && [ "$steps" -eq 1 ] && ! grep -q '^BENCH FAIL' "$log"; then
    echo "pass seed $seed: $(grep '^FIGURE cycles' "$log" | tail -1)"
  else
    grep '^ERROR' "$log" | head -5
    echo "FAIL seed $seed: ${verdict:-no verdict} ($log)"
    failed=$((failed + 1))
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "RESET QUEUE FAIL: $failed of 2 runs"
  exit 1
fi
echo "RESET QUEUE PASS: 2 of 2 runs"
