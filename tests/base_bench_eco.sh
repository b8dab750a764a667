#!/bin/sh
# Base testbench on the ECO revision with URGENT_EN at its reset value: base_bench_eco.sh [SOURCE [OUT]]
#
# SOURCE is the ECO revision's patched copy (its design file names the RTL) or a
# gate-level netlist (a .v file), simulated with the kit's cell models. JOBS runs
# go side by side.
set -e

source=${1:-build/eco/src}
out=${2:-build/check/base_bench_eco}
mkdir -p "$out"

fail() {
  echo "BASE BENCH ECO FAIL: $1"
  exit 1
}

# The locked bench as the commit holds it
git diff --quiet HEAD -- tb/wishram_tb.sv model/wishram_ref.sv design.json ||
  fail "tb/wishram_tb.sv, model/wishram_ref.sv or design.json differs from the commit"

tests/cell_models.sh "$out/cells.v"
case $source in
  *.v)
    test -s "$source" || fail "no netlist at $source"
    design="$source"
    limit=3600
    ;;
  *)
    test -f "$source/design.json" || fail "no design file in $source"
    design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$source/design.json")
    limit=300
    ;;
esac
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 -CFLAGS -O1 --top-module wishram_tb -Mdir "$out/obj" \
  "$out/cells.v" model/macros/*.v $design model/wishram_ref.sv tb/wishram_tb.sv > "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; fail "the base bench did not build on $source"; }

# Checks that read CTRL bit 2 back after writing it. Each expected line is the
# check's own message after its cycle.
expected_checks="CTRL all ones
CTRL upper bits"
expected_line() {
  case $1 in
    "CTRL all ones") echo "CTRL all ones: register 0x01 reads 7 (0x00000007), expected 3 (0x00000003)" ;;
    "CTRL upper bits") echo "CTRL upper bits: register 0x01 reads 4 (0x00000004), expected 0 (0x00000000)" ;;
  esac
}
reason() {
  case $1 in
    "CTRL all ones") echo "a write of 0xFFFFFFFF sets URGENT_EN, CTRL bit 2 of the ECO revision, which reads back with bits 0 and 1, where the base reads 0 in every other bit" ;;
    "CTRL upper bits") echo "a write of 0xFFFFFFFC sets URGENT_EN alone, so CTRL reads 0x4 where the base reads 0x0" ;;
  esac
}

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$out/runs.txt"
rm -f "$out"/*.log "$out"/*.status "$out"/*.errors
: > "$out/differences.txt"

# Runs, each with its exit status beside its log
export out limit period
tr '\n' '\0' < "$out/runs.txt" | xargs -0 -P "${JOBS:-1}" -n 1 sh -c '
  name=$(echo "$1" | sed "s/^+//; s/ +/,/g")
  status=0
  timeout "$limit" "$out/obj/Vwishram_tb" $1 +period_ns="$period" > "$out/$name.log" 2>&1 || status=$?
  echo "$status" > "$out/$name.status"
' run || fail "the runs did not start"

runs=0
failed=0
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  runs=$((runs + 1))
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  verdict=$(grep '^BENCH ' "$log" 2>/dev/null | tail -1)
  if [ "$status" = 124 ]; then
    echo "FAIL $name: time-out after $limit s"
    failed=$((failed + 1))
    continue
  fi
  if [ -z "$verdict" ] || [ "$status" = none ] || grep -q '^%Error' "$log"; then
    echo "FAIL $name: no verdict, exit status $status"
    failed=$((failed + 1))
    continue
  fi
  if [ "$verdict" = "BENCH PASS" ]; then
    echo "pass $name"
    continue
  fi

  # Every error printed, and each one an expected check
  total=$(echo "$verdict" | sed -n 's/^BENCH FAIL [^:]*: \([0-9]*\) errors.*/\1/p')
  sed -n 's/^ERROR cycle [0-9]*: //p' "$log" > "$out/$name.errors"
  printed=$(wc -l < "$out/$name.errors")
  if [ -z "$total" ] || [ "$total" -ne "$printed" ]; then
    echo "FAIL $name: $verdict, $printed errors printed"
    failed=$((failed + 1))
    continue
  fi
  unexpected=0
  while read -r line; do
    check=${line%%: *}
    if echo "$expected_checks" | grep -qxF "$check" && [ "$line" = "$(expected_line "$check")" ]; then
      echo "$check	$name	$line" >> "$out/differences.txt"
      echo "differs $name: $check"
    else
      echo "FAIL $name: $line"
      unexpected=$((unexpected + 1))
    fi
  done < "$out/$name.errors"
  [ "$unexpected" -eq 0 ] || failed=$((failed + 1))
done < "$out/runs.txt"

[ "$runs" -gt 0 ] || fail "no runs in design.json"

# Each expected difference with its reason
echo "$expected_checks" | while read -r check; do
  seen=$(awk -F '\t' -v check="$check" '$1 == check { print $2 }' "$out/differences.txt" | paste -sd ' ')
  if [ -n "$seen" ]; then
    echo "expected difference \"$check\" in $seen: $(expected_line "$check" | sed 's/^[^:]*: //'), because $(reason "$check")"
  else
    echo "no difference in \"$check\": this design reads CTRL bit 2 back as 0"
  fi
done

[ "$failed" -eq 0 ] || fail "$failed of $runs runs failed other than in the expected checks"
echo "BASE BENCH ECO PASS: $runs runs on $source, $(wc -l < "$out/differences.txt") checks differ, each an expected one"
