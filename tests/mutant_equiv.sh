#!/usr/bin/env bash
# Equivalence of a unit and its copy with one surviving mutant (MUTANT=21, 7, or a bad change that must fail)
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

out=${OUT:-build/check/mutant_equiv}
mutant=${MUTANT:-21}

fail() {
  echo "MUTANT EQUIV FAIL: mutant $mutant, $1"
  exit 1
}

# Mutant 21 holds bit 2 of sel_start at 1 in the comparison only. Its bad
# change holds bit 5 at 1, the bit that the comparison depends on. The
# frontend then folds the comparison to 0, so that copy has no $lt left.
#
# Mutant 7 of the ECO revision holds bit 0 of next_delivered at 1 in the
# comparison with 1 only, one of the eight that the loop on line 195
# unrolls into. Its bad change holds the bit in all eight.
case $mutant in
  21 | bad)
    unit=rpt_unit
    source=rtl
    line=270
    cell='$lt'
    width=6
    original="sel_start < 6'd32"
    gold_pin='\sel_start'
    ;;
  7 | 7bad)
    unit=free_unit
    source=${ECO_SOURCE:-build/eco/src}/rtl
    line=195
    cell='$gt'
    width=7
    original="next_delivered > 7'(i)"
    gold_pin='\next_delivered'
    ;;
  *)
    fail "unknown mutant (21, bad, 7 or 7bad)"
    ;;
esac
case $mutant in
  21)
    mutated="{sel_start[5:3], 1'b1, sel_start[1:0]} < 6'd32"
    pin_a='{ \sel_start [5:3] 1'"'"'1 \sel_start [1:0] }'
    cells=1
    ;;
  bad)
    mutated="{1'b1, sel_start[4:0]} < 6'd32"
    pin_a=""
    cells=1
    ;;
  7)
    mutated="(i == 1 ? {next_delivered[6:1], 1'b1} : next_delivered) > 7'(i)"
    pin_a='{ \next_delivered [6:1] 1'"'"'1 }'
    cells=8
    ;;
  7bad)
    mutated="(next_delivered | 7'd1) > 7'(i)"
    pin_a=""
    cells=8
    ;;
esac

# gold and mutated copies
mkdir -p "$out" || fail "cannot make $out"
[ -f "$source/$unit.sv" ] || fail "$source/$unit.sv is missing"
cp "$source/wishram_pkg.sv" "$out/" && cp "$source/$unit.sv" "$out/gold_unit.sv" || fail "cannot copy the RTL"
cd "$out" || fail "cannot enter $out"
rm -rf gold gate compare_pins.txt status.txt equiv.log trace.log
mkdir gold gate
mv gold_unit.sv gold/unit.sv
mv wishram_pkg.sv gold/
cp gold/wishram_pkg.sv gate/

count=$(grep -c -F "$original" gold/unit.sv)
[ "$count" -eq 1 ] || fail "'$original' occurs $count times in $source/$unit.sv"
sed -n "${line}p" gold/unit.sv | grep -q -F "$original" || fail "'$original' is not on line $line"

awk -v line="$line" -v from="$original" -v to="$mutated" '
  NR == line { at = index($0, from); $0 = substr($0, 1, at - 1) to substr($0, at + length(from)) }
  { print }' gold/unit.sv > gate/unit.sv
changed=$(diff gold/unit.sv gate/unit.sv | grep -c '^[<>]')
[ "$changed" -eq 2 ] || fail "the copy differs in more than line $line"
diff gold/unit.sv gate/unit.sv

# proof
sed "s/@UNIT@/$unit/g" "$root/tests/mutant_equiv.ys" > equiv.ys
timeout 600 yosys -q -l equiv.log -s equiv.ys > /dev/null
status=$?
[ -f compare_pins.txt ] || fail "yosys stopped before the comparison check (exit $status, see $out/equiv.log)"

# Pins of the comparisons on the mutated line in each copy. Each gold cell
# must be unsigned with pin A on the whole signal; the mutant must change
# pin A of exactly one cell of the copy.
awk -v line="$line" '
  /^ *attribute \\src / { src = $3 }
  /^ *cell / { keep = (src ~ ":" line "\\.") ; copy = (src ~ /^"gold/) ? "gold" : "gate" }
  keep && /^ *(cell|parameter|connect \\A )/ { $1 = $1; print copy, $0 }
  /^ *end$/ { keep = 0 }' compare_pins.txt > line_pins.txt
gold_cells=$(grep -c "^gold cell \\$cell " line_pins.txt)
gold_wide=$(grep -c -x -F "gold parameter \\A_WIDTH $width" line_pins.txt)
gold_unsigned=$(grep -c -x -F "gold parameter \\A_SIGNED 0" line_pins.txt)
gold_pins=$(grep -c -x -F "gold connect \\A $gold_pin" line_pins.txt)
gate_cells=$(grep -c "^gate cell \\$cell " line_pins.txt)
[ "$gold_cells" -eq "$cells" ] && [ "$gold_wide" -eq "$cells" ] && [ "$gold_unsigned" -eq "$cells" ] && [ "$gold_pins" -eq "$cells" ] ||
  fail "the RTL has not $cells unsigned $width-bit $cell on line $line with pin A on $gold_pin (see $out/line_pins.txt)"
if [ -n "$pin_a" ]; then
  gate_pins=$(grep -c -x -F "gate connect \\A $pin_a" line_pins.txt)
  [ "$gate_cells" -eq "$cells" ] && [ "$gate_pins" -eq 1 ] ||
    fail "pin A of the mutated comparison is not as expected (see $out/line_pins.txt)"
  echo "pin A of the mutated comparison: $pin_a"
else
  echo "the mutated copy has $gate_cells $cell on line $line"
fi

if [ "$status" -eq 0 ] && grep -q ' are proven and 0 are unproven' status.txt; then
  simple=$(grep -m1 'previously unproven' equiv.log | awk '{print $2}')
  induct=$(grep 'previously unproven' equiv.log | sed -n 2p | awk '{print $2}')
  total=$(grep 'Of those cells' status.txt | awk '{print $4}')
  echo "MUTANT EQUIV PASS: mutant $mutant equals $unit, $total of $total \$equiv cells proven ($simple by equiv_simple, $induct by equiv_induct)"
  exit 0
fi

# A failed or undecided proof is a failure. For the report unit, the
# bounded search tells a real difference apart from a weak induction.
grep 'Of those cells' status.txt 2> /dev/null
grep 'Unproven \$equiv' status.txt 2> /dev/null | awk '{print $4, $5, $6, $7}' | head -8
unproven=$(grep 'Of those cells' status.txt 2> /dev/null | awk '{print $8}')
[ "$unit" = rpt_unit ] || fail "${unproven:-an unknown number of} \$equiv cells unproven (see $out/equiv.log)"
timeout 600 yosys -q -l trace.log -s "$root/tests/mutant_trace.ys" > /dev/null
if grep -q 'model found: FAIL' trace.log; then
  awk '$2 ~ /^\\(gold|gate)_(range_valid|commit_accepted)$/ { split($2, name, "_"); key = $1 " " substr($2, 7); value[key, name[1]] = $3; keys[key] = 1 }
    END { for (key in keys) if (value[key, "\\gold"] != value[key, "\\gate"]) print "cycle " key ": gold " value[key, "\\gold"] ", mutant " value[key, "\\gate"] }' trace.log | sort -n -k2
  fail "not equivalent, outputs differ within 10 cycles of reset (see $out/trace.log)"
fi
grep -q 'SUCCESS' trace.log || fail "proof undecided and the bounded search did not finish (see $out/trace.log)"
fail "proof undecided, no difference within 10 cycles of reset (see $out/equiv.log)"
