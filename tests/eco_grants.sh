#!/bin/sh
# ECO bench with the bank grant check bound into every arbiter, on the patched copy
set -e

src=${1:-build/eco/src}
out=${2:-build/eco/grants}
mkdir -p "$out"

# The sign-off bench may not reach inside the design, so this build adds the check itself
tests/cell_models.sh "$out/cells.v"
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$src/design.json")
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 -CFLAGS -O0 --top-module wishram_tb -Mdir "$out/obj" \
  "$out/cells.v" model/macros/*.v $files "$src/tb/bank_grant_check.sv" > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; echo "FAIL: bench with the grant check did not build"; exit 1; }

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$src/design.json" > "$out/runs.txt"
failed=0
runs=0
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  runs=$((runs + 1))
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/Vwishram_tb" $args +period_ns=1.25 > "$out/$name.log" 2>&1 || true
  verdict=$(grep '^BENCH ' "$out/$name.log" | tail -1)
  cycles=$(sed -n 's/^INFO bank grants checked in \([0-9]*\) arbiter cycles$/\1/p' "$out/$name.log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && [ -n "$cycles" ] && [ "$cycles" -gt 0 ]; then
    echo "pass $name: $cycles arbiter cycles checked"
  else
    echo "FAIL $name: ${verdict:-no verdict}, ${cycles:-no} arbiter cycles checked"
    failed=$((failed + 1))
  fi
done < "$out/runs.txt"

if [ "$runs" -eq 0 ]; then
  echo "FAIL: no bench runs in $src/design.json"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL: $failed of $runs runs"
  exit 1
fi
echo "PASS: bank grants checked in all $runs runs"
