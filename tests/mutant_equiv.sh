#!/usr/bin/env bash
# Equivalence of rpt_unit and its copy with mutant 21 (MUTANT=bad: a change that must fail)
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

out=${OUT:-build/check/mutant_equiv}
mutant=${MUTANT:-21}

fail() {
  echo "MUTANT EQUIV FAIL: mutant $mutant, $1"
  exit 1
}

# Mutant 21 holds bit 2 of sel_start at 1 in the comparison only. The bad
# mutant holds bit 5 at 1, the bit that the comparison depends on. The
# frontend then folds the comparison to 0, so that copy has no $lt left.
line=270
original="sel_start < 6'd32"
case $mutant in
  21)
    mutated="{sel_start[5:3], 1'b1, sel_start[1:0]} < 6'd32"
    pin_a='{ \sel_start [5:3] 1'"'"'1 \sel_start [1:0] }'
    ;;
  bad)
    mutated="{1'b1, sel_start[4:0]} < 6'd32"
    pin_a=""
    ;;
  *)
    fail "unknown mutant (21 or bad)"
    ;;
esac

# gold and mutated copies
mkdir -p "$out" || fail "cannot make $out"
cd "$out" || fail "cannot enter $out"
rm -rf gold gate lt_pins.txt status.txt equiv.log trace.log
mkdir gold gate
cp "$root/rtl/wishram_pkg.sv" "$root/rtl/rpt_unit.sv" gold/ || fail "cannot copy the RTL"
cp gold/wishram_pkg.sv gate/

count=$(grep -c -F "$original" gold/rpt_unit.sv)
[ "$count" -eq 1 ] || fail "'$original' occurs $count times in rtl/rpt_unit.sv"
sed -n "${line}p" gold/rpt_unit.sv | grep -q -F "$original" || fail "'$original' is not on line $line"

awk -v line="$line" -v from="$original" -v to="$mutated" '
  NR == line { at = index($0, from); $0 = substr($0, 1, at - 1) to substr($0, at + length(from)) }
  { print }' gold/rpt_unit.sv > gate/rpt_unit.sv
changed=$(diff gold/rpt_unit.sv gate/rpt_unit.sv | grep -c '^[<>]')
[ "$changed" -eq 2 ] || fail "the copy differs in more than line $line"
diff gold/rpt_unit.sv gate/rpt_unit.sv

# proof
timeout 600 yosys -q -l equiv.log -s "$root/tests/mutant_equiv.ys" > /dev/null
status=$?
[ -f lt_pins.txt ] || fail "yosys stopped before the comparison check (exit $status, see $out/equiv.log)"

# pins of the comparison in each copy
cells=$(grep -c '^ *cell \$lt ' lt_pins.txt)
narrow=$(grep -c -F 'parameter \A_WIDTH 6' lt_pins.txt)
gold_pins=$(grep -c -F 'connect \A \sel_start' lt_pins.txt)
if [ -n "$pin_a" ]; then
  gate_pins=$(grep -c -F "connect \\A $pin_a" lt_pins.txt)
  [ "$cells" -eq 2 ] && [ "$narrow" -eq 2 ] && [ "$gold_pins" -eq 1 ] && [ "$gate_pins" -eq 1 ] ||
    fail "pin A of the comparison is not as expected (see $out/lt_pins.txt)"
  echo "pin A of the mutated comparison: $pin_a"
else
  [ "$cells" -eq 1 ] && [ "$gold_pins" -eq 1 ] || fail "the comparison is not as expected (see $out/lt_pins.txt)"
  echo "the mutated comparison is folded to a constant"
fi

if [ "$status" -eq 0 ] && grep -q ' are proven and 0 are unproven' status.txt; then
  simple=$(grep -m1 'previously unproven' equiv.log | awk '{print $2}')
  induct=$(grep 'previously unproven' equiv.log | sed -n 2p | awk '{print $2}')
  total=$(grep 'Of those cells' status.txt | awk '{print $4}')
  echo "MUTANT EQUIV PASS: mutant $mutant equals rpt_unit, $total of $total \$equiv cells proven ($simple by equiv_simple, $induct by equiv_induct)"
  exit 0
fi

# A failed or undecided proof is a failure. The bounded search only tells
# a real difference apart from a weak induction.
grep 'Of those cells' status.txt 2> /dev/null
grep 'Unproven \$equiv' status.txt 2> /dev/null | awk '{print $4, $5, $6, $7}' | head -8
timeout 600 yosys -q -l trace.log -s "$root/tests/mutant_trace.ys" > /dev/null
if grep -q 'model found: FAIL' trace.log; then
  awk '$2 ~ /^\\(gold|gate)_(range_valid|commit_accepted)$/ { split($2, name, "_"); key = $1 " " substr($2, 7); value[key, name[1]] = $3; keys[key] = 1 }
    END { for (key in keys) if (value[key, "\\gold"] != value[key, "\\gate"]) print "cycle " key ": gold " value[key, "\\gold"] ", mutant " value[key, "\\gate"] }' trace.log | sort -n -k2
  fail "not equivalent, outputs differ within 10 cycles of reset (see $out/trace.log)"
fi
grep -q 'SUCCESS' trace.log || fail "proof undecided and the bounded search did not finish (see $out/trace.log)"
fail "proof undecided, no difference within 10 cycles of reset (see $out/equiv.log)"
