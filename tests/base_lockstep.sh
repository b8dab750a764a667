#!/bin/sh
# ECO bench with the base RTL in lockstep beside the ECO revision: base_lockstep.sh [ECO_SOURCE [OUT]]
set -e

src=${1:-build/eco/src}
out=${2:-build/check/base_lockstep}
wait_limit=5
mkdir -p "$out"
test -f "$src/tb/base_lockstep.sv" || { echo "FAIL: no $src/tb/base_lockstep.sv"; exit 1; }
git diff --quiet HEAD -- rtl design.json || { echo "FAIL: rtl or design.json differs from the commit"; exit 1; }

# The base RTL under names of its own, so that both revisions build together
rm -rf "$out/base"
mkdir -p "$out/base"
names=$(sed -n 's/^\(module\|package\) \([a-z0-9_]*\).*/\2/p' rtl/*.sv | paste -sd '|')
test -n "$names" || { echo "FAIL: no modules in rtl"; exit 1; }
base_files=""
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json); do
  copy="$out/base/$(basename "$file")"
  sed -E "s/\\b($names)\\b/base_\\1/g" "$file" > "$copy"
  base_files="$base_files $copy"
done

tests/cell_models.sh "$out/cells.v"
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$src/design.json")
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 -CFLAGS -O0 --top-module wishram_tb -Mdir "$out/obj" \
  "$out/cells.v" model/macros/*.v $files $base_files "$src/tb/base_lockstep.sv" > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; echo "FAIL: bench with the base RTL in lockstep did not build"; exit 1; }

python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$src/design.json" > "$out/runs.txt"
failed=0
runs=0
starve_runs=0
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  runs=$((runs + 1))
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/Vwishram_tb" $args +period_ns=1.25 > "$out/$name.log" 2>&1 || true
  verdict=$(grep '^BENCH ' "$out/$name.log" | tail -1)
  line=$(grep '^LOCKSTEP compared ' "$out/$name.log" | tail -1)
  cycles=$(echo "$line" | sed -n 's/^LOCKSTEP compared \([0-9]*\) cycles.*/\1/p')
  differences=$(echo "$line" | sed -n 's/.* cycles, \([0-9]*\) differences.*/\1/p')
  longest=$(echo "$line" | sed -n 's/.*longest run of walk denials \([0-9]*\),.*/\1/p')
  stop=$(echo "$line" | sed -n 's/.*denials [0-9]*, \(.*\)$/\1/p')
  if [ "$verdict" = "BENCH PASS" ] && [ -n "$cycles" ] && [ "$cycles" -gt 0 ] && [ "$differences" = 0 ]; then
    echo "pass $name: $cycles cycles compared, longest run of walk denials $longest, $stop"
  else
    echo "FAIL $name: ${verdict:-no verdict}, ${cycles:-no} cycles compared, ${differences:-unknown} differences"
    failed=$((failed + 1))
  fi

  # The walk that starves with URGENT_EN at 0 must lie inside the compared cycles
  case ",$name," in
    *[=,]urgent_off,*)
      starve_runs=$((starve_runs + 1))
      if [ -z "$longest" ] || [ "$longest" -le "$wait_limit" ]; then
        echo "FAIL $name: longest run of walk denials ${longest:-unknown} in the compared cycles, so the starving walk was not compared"
        failed=$((failed + 1))
      fi
      ;;
  esac
done < "$out/runs.txt"

if [ "$runs" -eq 0 ]; then
  echo "FAIL: no bench runs in $src/design.json"
  exit 1
fi
if [ "$starve_runs" -eq 0 ]; then
  echo "FAIL: no run of urgent_off in $src/design.json, so no starving walk was compared"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL: $failed of $runs runs"
  exit 1
fi
echo "PASS: the base RTL granted as the ECO revision in every cycle compared, in all $runs runs"
