#!/usr/bin/env python3
# Two databases side by side: cell groups, named cells (master, location, move) and net lengths, from cells.tcl and net_length.py

import argparse
import collections
import re


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            name, master, x, y, width, height, orient, status, dont_touch = line.rstrip("\n").split("\t")
            cells[name.replace("\\", "")] = {
                "master": master,
                "x": float(x),
                "y": float(y),
                "area": float(width) * float(height),
            }
    return cells


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            name, length, segments = line.rstrip("\n").split("\t")
            nets[name.replace("\\", "")] = float(length)
    return nets


def group(name, master):
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("hook_"):
        return "hook gates and their ties"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("clkbuf_"):
        return "clock buffers"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "taps and fill"
    if name.startswith(("place", "rebuffer", "split", "wire", "max_", "repair")):
        return "repair buffers"
    if master.startswith(("SDF", "DFF", "DHL", "DLL", "ICG")):
        return "registers and clock gates"
    return "other logic"


def threshold(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro or other"


def summary(cells):
    counts = collections.Counter()
    areas = collections.Counter()
    flavours = collections.Counter()
    for name, cell in cells.items():
        kind = group(name, cell["master"])
        counts[kind] += 1
        areas[kind] += cell["area"]
        if kind not in ("taps and fill", "spare cells"):
            flavours[threshold(cell["master"])] += 1
    return counts, areas, flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="cells TSV of the earlier database")
    parser.add_argument("--after", required=True, help="cells TSV of the later database")
    parser.add_argument("--before-nets", help="net lengths of the earlier database")
    parser.add_argument("--after-nets", help="net lengths of the later database")
    parser.add_argument("--names", help="file of instance or net names to compare, one a line")
    parser.add_argument("--window", action="append", default=[],
                        help="x0,y0,x1,y1 in um: cell area over window area in both")
    arguments = parser.parse_args()

    before = read_cells(arguments.before)
    after = read_cells(arguments.after)

    print("Cell groups (count, um2): before | after")
    counts_before, areas_before, flavours_before = summary(before)
    counts_after, areas_after, flavours_after = summary(after)
    for kind in sorted(set(counts_before) | set(counts_after)):
        print(f"  {kind:28s} {counts_before[kind]:7d} {areas_before[kind]:9.1f} | "
              f"{counts_after[kind]:7d} {areas_after[kind]:9.1f}")
    print("Threshold flavour of logic cells (spares, taps and fill aside): before | after")
    for flavour in sorted(set(flavours_before) | set(flavours_after)):
        print(f"  {flavour:28s} {flavours_before[flavour]:7d} | {flavours_after[flavour]:7d}")

    # Buffer, fill and tap names are given out afresh in each build, so only synthesized cells are compared
    kept = ("other logic", "registers and clock gates")
    common = {n for n in set(before) & set(after)
              if group(n, before[n]["master"]) in kept and group(n, after[n]["master"]) in kept}
    moved = [abs(before[n]["x"] - after[n]["x"]) + abs(before[n]["y"] - after[n]["y"]) for n in common]
    moved.sort()
    if moved:
        print(f"Synthesized cells in both: {len(common)}; Manhattan move median {moved[len(moved) // 2]:.2f} um, "
              f"90th percentile {moved[int(len(moved) * 0.9)]:.2f} um; "
              f"unmoved {sum(1 for m in moved if m < 0.001)}")
        remastered = sum(1 for n in common if before[n]["master"] != after[n]["master"])
        print(f"Cells in both with another master: {remastered}")
    logic_before = {n for n in before if group(n, before[n]["master"]) in kept}
    logic_after = {n for n in after if group(n, after[n]["master"]) in kept}
    print(f"Synthesized cells only before: {len(logic_before - common)}; only after: {len(logic_after - common)}")

    for window in arguments.window:
        x0, y0, x1, y1 = (float(v) for v in window.split(","))
        area = (x1 - x0) * (y1 - y0)
        line = f"Window {x0:g},{y0:g} to {x1:g},{y1:g}:"
        for label, cells in (("before", before), ("after", after)):
            inside = [c for n, c in cells.items()
                      if x0 <= c["x"] < x1 and y0 <= c["y"] < y1
                      and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
            spares = sum(c["area"] for n, c in cells.items()
                         if n.startswith("spare_") and x0 <= c["x"] < x1 and y0 <= c["y"] < y1)
            line += f" {label} {100 * sum(c['area'] for c in inside) / area:.1f}% (spares {spares:.2f} um2)"
        print(line)

    if arguments.names:
        nets_before = read_nets(arguments.before_nets) if arguments.before_nets else {}
        nets_after = read_nets(arguments.after_nets) if arguments.after_nets else {}
        print("Named objects: master x y (before) -> master x y (after), move; or net length before -> after")
        with open(arguments.names) as handle:
            for raw in handle:
                name = raw.strip()
                if not name:
                    continue
                if name in before or name in after:
                    old = before.get(name)
                    new = after.get(name)
                    text = f"  {name:44s}"
                    text += f" {old['master']:24s} {old['x']:7.2f} {old['y']:6.2f}" if old else f" {'-':24s} {'':7s} {'':6s}"
                    text += " ->"
                    text += f" {new['master']:24s} {new['x']:7.2f} {new['y']:6.2f}" if new else " -"
                    if old and new:
                        text += f"  moved {abs(old['x'] - new['x']) + abs(old['y'] - new['y']):6.2f} um"
                    print(text)
                elif name in nets_before or name in nets_after:
                    old = nets_before.get(name)
                    new = nets_after.get(name)
                    print(f"  net {name:40s} {old if old is not None else '-':>9} um -> "
                          f"{new if new is not None else '-':>9} um")
                else:
                    print(f"  {name:44s} in neither")


main()
