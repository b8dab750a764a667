#!/usr/bin/env python3
"""Writes the routed repair's reserve: reserve_from_trial.py BASE_HOOKS ECO_HOOKS > flow/eco_reserve.txt

BASE_HOOKS and ECO_HOOKS are eco/hook_slack.tcl reports of a trial base and
of the metal-only change on it. Each hook gate's reserve is the change's
setup loss through it plus 5 ps.
"""
import re
import sys

MARGIN_PS = 5.0


def setup_through_hooks(path):
    slacks = {}
    for line in open(path):
        match = re.match(r"(hook_\w+/Y) \S+ (-?[\d.]+) ", line)
        if match:
            slacks[match.group(1)] = float(match.group(2))
    if not slacks:
        sys.exit(f"reserve_from_trial.py: no hook gate in {path}")
    return slacks


base = setup_through_hooks(sys.argv[1])
eco = setup_through_hooks(sys.argv[2])
if set(base) != set(eco):
    sys.exit("reserve_from_trial.py: the two reports name different hook gates")

print("# Setup slack at SS (ps) that the routed repair keeps on paths through each")
print("# pin: the metal-only change's loss on it in run record trial_850, plus 5 ps.")
print("# Written by eco/reserve_from_trial.py from that run's hook reports.")


def order(pin):
    unit, bank = re.match(r"hook_(\w+)_request_(\d+)/Y", pin).groups()
    return unit, int(bank)


for pin in sorted(base, key=order):
    loss = max(base[pin] - eco[pin], 0.0)
    print(f"{pin} {loss + MARGIN_PS:.1f}")
